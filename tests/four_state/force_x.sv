module force_x;

  // unknown control outputs in the first idle window
  initial begin
    #300;
    force four_state_tb.res_tvalid = 1'bx;
    force four_state_tb.cfg_ack = 1'bx;
    #20;
    release four_state_tb.res_tvalid;
    release four_state_tb.cfg_ack;
  end

endmodule
