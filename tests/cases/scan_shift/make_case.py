#!/usr/bin/env python3
# usage: make_case.py good|tied|swapped|enable FOLDER
# A block and a top in the form that write_verilog gives. The bad variants tie one
# scan input low, cross two scan outputs, or leave one flop without scan enable.
import pathlib
import sys

variant, folder = sys.argv[1], pathlib.Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)


def flop(name, vt, clock, data, si, qn, enable="scan_en"):
    return (f" SDFHx1_ASAP7_75t_{vt} {name} (.CLK({clock}),\n    .QN({qn}),\n    .D({data}),\n"
            f"    .SE({enable}),\n    .SI({si}));\n")


block = """module case_block (clk,
    d,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input d;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire gated_clk;
 wire tie;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(n0));
"""
block += flop("\\chain0[0] ", "R", "clk", "d", "n0", "n1")
block += flop("\\chain0[1] ", "R", "clk", "d", "tie" if variant == "tied" else "n1", "n2")
block += flop("\\chain0[2] ", "L", "clk", "d", "n2", "n3")
block += """ BUFx2_ASAP7_75t_R output2 (.A(n3),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_R tie_low (.L(tie));
 ICGx1_ASAP7_75t_R \\u_gate.u_icg  (.CLK(clk),
    .ENA(tie),
    .SE(scan_en),
    .GCLK(gated_clk));
"""
block += flop("\\chain1[0] ", "SL", "gated_clk", "d", "scan_in[1]", "n4")
block += flop("\\chain1[1] ", "L", "gated_clk", "d", "n4", "scan_out[1]", "tie" if variant == "enable" else "scan_en")
block += "endmodule\n"

outputs = ["scan_out[3]", "scan_out[2]"] if variant == "swapped" else ["scan_out[2]", "scan_out[3]"]
top = """module case_top (clk,
    hclk,
    hresetn,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input hresetn;
 input scan_en;
 input scan_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire m0;
 wire m1;
 wire m2;
 wire m3;
 wire sync;
 wire one;
 wire \\link[0] ;
 wire \\link[1] ;

 case_block \\u_block[0]  (.clk(clk),
    .d(m0),
    .scan_en(scan_en),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({\\link[1] ,
    \\link[0] }));
 case_block \\u_block[1]  (.clk(clk),
    .d(m1),
    .scan_en(scan_en),
    .scan_in({\\link[1] ,
    \\link[0] }),
    .scan_out({scan_out[1],
    scan_out[0]}));
"""
top += flop("\\core[0]$_DFF_P_ ", "R", "clk", "m2", "scan_in[2]", "m0")
top += flop("\\core[1]$_DFF_P_ ", "R", "clk", "m0", "m0", "m1")
top += f""" BUFx4_ASAP7_75t_R output3 (.A(m1),
    .Y({outputs[0]}));
"""
top += flop("\\fabric[0] ", "R", "hclk", "m3", "scan_in[3]", "m2")
top += f""" INVx2_ASAP7_75t_R output4 (.A(m2),
    .Y({outputs[1]}));
 TIEHIx1_ASAP7_75t_R tie_high (.H(one));
 DFFASRHQNx1_ASAP7_75t_R \\u_sync.meta  (.CLK(hclk),
    .QN(sync),
    .D(one),
    .RESETN(hresetn),
    .SETN(one));
 INVx1_ASAP7_75t_R data_inv (.A(sync),
    .Y(m3));
endmodule
"""
(folder / "case_block.v").write_text(block)
(folder / "case_top.v").write_text(top)
