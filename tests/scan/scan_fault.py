#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
from scan_check import MODELS


def text_of(text, span):
    return text[span[0]:span[1]]


def middle_flop(module, bit, library, modules):
    flops, _, _ = netlist.trace_chain(module, "scan_out[%d]" % bit, library, modules)
    if len(flops) < 4:
        sys.exit("scan fault: chain %d of %s holds %d flops, too few to cut" % (bit, module.name, len(flops)))
    return flops[len(flops) // 2]


# the expression that drives a scan output bit, as a span of the netlist text
def output_driver(module, bit, library):
    name = "scan_out[%d]" % bit
    for lhs, _, span in module.assigns:
        if lhs == [name]:
            return span
    driver, _ = netlist.driver_of(module, name, library)
    if driver and driver[0] == "pin" and len(driver[1].pins[driver[2]]) == 1:
        return driver[1].spans[driver[2]]
    sys.exit("scan fault: no single driver of %s found in %s" % (name, module.name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["cut", "crossed", "swapped", "gate", "lockup", "closed_lockup"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cells", required=True)
    args = parser.parse_args()

    library = netlist.Library()
    for path in [args.cells] + MODELS:
        library.read_models(path)
    modules, text = netlist.read_netlist(args.source)
    if len(modules) != 1:
        sys.exit("scan fault: %s holds %d modules, one expected" % (args.source, len(modules)))
    module = next(iter(modules.values()))
    library.add_module(module)

    # A lockup latch goes into the hop ahead of chain 0's middle flop, on the clock of the flop before it; the closed
    # one has its clock held high, so that it never opens.
    if args.kind in ("lockup", "closed_lockup"):
        flops, _, _ = netlist.trace_chain(module, "scan_out[0]", library, modules)
        if len(flops) < 4:
            sys.exit("scan fault: chain 0 of %s holds %d flops, too few" % (module.name, len(flops)))
        flop = flops[len(flops) // 2]
        before = flops[len(flops) // 2 + 1]
        clock = "1'b1" if args.kind == "closed_lockup" else text_of(text, before.spans["CLK"])
        data = text_of(text, flop.spans["SI"])
        latch = "  DLLx1_ASAP7_75t_R scan_fault_lockup (.CLK(%s ), .D(%s ), .Q(scan_fault_lockup_q));\n" % (clock, data)
        end = text.index("endmodule", module.start)
        text = text[:end] + latch + text[end:]
        start, stop = flop.spans["SI"]
        text = text[:start] + "scan_fault_lockup_q " + text[stop:]
        header = text.index(");", module.start) + 2
        text = text[:header] + "\n  wire scan_fault_lockup_q;" + text[header:]
        print("scan fault %s: SI of %s through a DLLx1 clocked by %s" % (args.kind, netlist.plain(flop.name), clock))
        with open(args.target, "w") as handle:
            handle.write(text)
        return

    # A cut ties the SI of chain 0's middle flop low. A crossed chain takes that SI from the middle of chain 1
    # instead. Swapped outputs exchange the drivers of scan_out[0] and scan_out[1]. The gate fault ties the test
    # enable of the first clock gate low, which leaves the chains whole but their flops behind it unclocked.
    if args.kind == "gate":
        gate = next((instance for instance in module.instances if netlist.is_clock_gate(instance.cell)), None)
        if gate is None or not gate.spans.get("SE"):
            sys.exit("scan fault: no clock gate with SE connected in %s" % module.name)
        edits = [(gate.spans["SE"], "1'b0")]
        print("scan fault gate: SE of %s from %s to 1'b0" % (
            netlist.plain(gate.name), text_of(text, gate.spans["SE"])))
    elif args.kind in ("cut", "crossed"):
        flop = middle_flop(module, 0, library, modules)
        span = flop.spans["SI"]
        if args.kind == "cut":
            replacement = "1'b0"
        else:
            replacement = text_of(text, middle_flop(module, 1, library, modules).spans["QN"])
        edits = [(span, replacement)]
        print("scan fault %s: SI of %s from %s to %s" % (
            args.kind, netlist.plain(flop.name), text_of(text, span), replacement))
    else:
        first = output_driver(module, 0, library)
        second = output_driver(module, 1, library)
        edits = [(first, text_of(text, second)), (second, text_of(text, first))]
        print("scan fault swapped: scan_out[0] from %s, scan_out[1] from %s" % (
            text_of(text, second), text_of(text, first)))

    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + " " + text[end:]
    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
