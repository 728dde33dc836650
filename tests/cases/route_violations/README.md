Inputs of make route-violations-faults, written for this project: a report of detailed_route -output_drc with one
violation (one.rpt, must count 1), an empty report (clean.rpt, must count 0) and a report in another form
(other_form.rpt, must stop the count). The count is flow/route_violations.tcl, which flow/route_fix.tcl runs on its
own detailed route.
