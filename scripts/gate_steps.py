#!/usr/bin/env python3
"""Delay of each clock gate step at the slow corner, for DEMOD_GATE_STEPS.

Builds a small netlist in a temporary folder: for each candidate cell or chain
of cells (joined by +), a clkbuf_16 from the clock drives it, its last cell drives an sdlclkp_4, and
the gate drives two clkinv_16, as a gated group's gate drives its top cells.
Rows for the gate alone as sdlclkp_1, _2 and _4 follow. OpenSTA (in
OpenROAD) times it on the kit's slow Liberty with a 0.15 ns clock slew, and
the script prints each step's delay over the sdlclkp_4 alone.

usage: scripts/gate_steps.py
"""
import os
import re
import subprocess
import sys
import tempfile

CELLS = ["clkbuf_1", "clkbuf_2", "clkbuf_4",
         "clkdlybuf4s15_1", "clkdlybuf4s15_2", "clkdlybuf4s18_1", "clkdlybuf4s18_2",
         "clkdlybuf4s25_1", "clkdlybuf4s25_2", "clkdlybuf4s50_1", "clkdlybuf4s50_2",
         "clkbuf_2+clkdlybuf4s25_2", "clkdlybuf4s18_2+clkdlybuf4s25_2",
         "clkbuf_2+clkdlybuf4s50_1", "clkdlybuf4s18_2+clkdlybuf4s50_1",
         "clkdlybuf4s25_2+clkdlybuf4s50_1"]
GATES = ["sdlclkp_1", "sdlclkp_2", "sdlclkp_4"]


def main():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("gate_steps: PDK_ROOT is not set")
    lib = f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
    lefs = [f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
            f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"]
    for path in [lib] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"gate_steps: missing input {path}")
    rows = [(cell, "sdlclkp_4") for cell in CELLS] + [(None, gate) for gate in GATES]
    verilog = ["module steps(input clk, input en, input te);"]
    for k, (cell, gate) in enumerate(rows):
        verilog.append(f"  wire a{k}, b{k}, g{k}, y{k}a, y{k}b;")
        verilog.append(f"  sky130_fd_sc_hd__clkbuf_16 d{k} (.A(clk), .X(a{k}));")
        if cell:
            source = f"a{k}"
            for j, part in enumerate(cell.split("+")):
                verilog.append(f"  wire b{k}_{j};")
                verilog.append(f"  sky130_fd_sc_hd__{part} c{k}_{j} (.A({source}), .X(b{k}_{j}));")
                source = f"b{k}_{j}"
            clock = source
        else:
            clock = f"a{k}"
        verilog.append(f"  sky130_fd_sc_hd__{gate} g{k}_ (.CLK({clock}), .GATE(en), .SCE(te), .GCLK(g{k}));")
        verilog.append(f"  sky130_fd_sc_hd__clkinv_16 i{k}a (.A(g{k}), .Y(y{k}a));")
        verilog.append(f"  sky130_fd_sc_hd__clkinv_16 i{k}b (.A(g{k}), .Y(y{k}b));")
    verilog.append("endmodule")
    tcl = [f"read_lef {lef}" for lef in lefs] + [
        f"read_liberty {lib}", "read_verilog steps.v", "link_design steps",
        "create_clock -period 13.333 [get_ports clk]", "set_propagated_clock [all_clocks]",
        "set_input_transition 0.15 [get_ports clk]", "report_checks > /dev/null"]
    for k in range(len(rows)):
        tcl.append(f'puts "ROW {k} [get_property [get_pins g{k}_/GCLK] arrival_max_rise]"')
    with tempfile.TemporaryDirectory() as work:
        with open(os.path.join(work, "steps.v"), "w") as f:
            f.write("\n".join(verilog) + "\n")
        with open(os.path.join(work, "steps.tcl"), "w") as f:
            f.write("\n".join(tcl) + "\nexit\n")
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "steps.tcl"],
                             cwd=work, capture_output=True, text=True)
    found = dict((int(k), float(v)) for k, v in re.findall(r"^ROW (\d+) ([-\d.eE]+)$", run.stdout, re.M))
    if run.returncode or len(found) != len(rows):
        sys.exit(f"gate_steps: OpenROAD gave {len(found)} of {len(rows)} arrivals (exit {run.returncode})\n{run.stderr[-2000:]}")
    base = found[len(rows) - 1]
    print("step                                 GCLK arrival (ns)  over sdlclkp_4 alone (ns)")
    for k, (cell, gate) in enumerate(rows):
        name = f"{gate} after {cell}" if cell else f"{gate} alone"
        print(f"{name:36s} {found[k]:8.3f}           {found[k] - base:+.3f}")


if __name__ == "__main__":
    main()
