#!/usr/bin/env python3
# ============================================================================
# make_inputs.py : tiny netlist and DEF holding a 512x32 macro
# ============================================================================

import sys
from pathlib import Path

NETLIST = """module withdrawn_macro (clk, addr, dout);
  input clk;
  input [8:0] addr;
  output [31:0] dout;
  sky130_fd_sc_hd__dfxtp_1 \\u_keep.q$_DFF_P_  (
    .CLK(clk),
    .D(addr[0]),
    .Q(dout[0])
  );
  sky130_sram_2kbyte_1rw1r_32x512_8 \\u_old_mem.u_macro  (
    .clk0(clk),
    .addr1(addr),
    .dout1(dout)
  );
endmodule
"""

LAYOUT = """VERSION 5.8 ;
DESIGN withdrawn_macro ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 600000 ) ;
COMPONENTS 2 ;
    - u_keep.q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10120 10880 ) N ;
    - u_old_mem.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 100000 100000 ) N ;
END COMPONENTS
END DESIGN
"""


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "netlist.v").write_text(NETLIST)
    (out / "layout.def").write_text(LAYOUT)


if __name__ == "__main__":
    main()
