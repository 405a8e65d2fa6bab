// Clock gate cells whose bank root gates never close, to show the idle power measurement on the netlists failing.
// The other gates keep the latch model of the cell models.
`define ROOT_GATE_OPEN(name) \
  module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enable_latch; \
    bit root = 1'b0; \
    string path; \
    initial begin \
      path = $sformatf("%m"); \
      for (int index = 0; index + 11 <= path.len(); index++) \
        if (path.substr(index, index + 10) == "u_root_gate") \
          root = 1'b1; \
    end \
    always @(CLK or ENA or SE or root) \
      if (!CLK) \
        enable_latch <= ENA | SE | root; \
    assign GCLK = CLK & enable_latch; \
  endmodule

`ROOT_GATE_OPEN(ICGx1_ASAP7_75t_L)
`ROOT_GATE_OPEN(ICGx2_ASAP7_75t_L)
`ROOT_GATE_OPEN(ICGx2p67DC_ASAP7_75t_L)
`ROOT_GATE_OPEN(ICGx3_ASAP7_75t_L)
`ROOT_GATE_OPEN(ICGx4DC_ASAP7_75t_L)
`ROOT_GATE_OPEN(ICGx4_ASAP7_75t_L)
`ROOT_GATE_OPEN(ICGx5_ASAP7_75t_L)
`ROOT_GATE_OPEN(ICGx5p33DC_ASAP7_75t_L)
`ROOT_GATE_OPEN(ICGx6p67DC_ASAP7_75t_L)
`ROOT_GATE_OPEN(ICGx8DC_ASAP7_75t_L)
`ROOT_GATE_OPEN(ICGx1_ASAP7_75t_SL)
`ROOT_GATE_OPEN(ICGx2_ASAP7_75t_SL)
`ROOT_GATE_OPEN(ICGx2p67DC_ASAP7_75t_SL)
`ROOT_GATE_OPEN(ICGx3_ASAP7_75t_SL)
`ROOT_GATE_OPEN(ICGx4DC_ASAP7_75t_SL)
`ROOT_GATE_OPEN(ICGx4_ASAP7_75t_SL)
`ROOT_GATE_OPEN(ICGx5_ASAP7_75t_SL)
`ROOT_GATE_OPEN(ICGx5p33DC_ASAP7_75t_SL)
`ROOT_GATE_OPEN(ICGx6p67DC_ASAP7_75t_SL)
`ROOT_GATE_OPEN(ICGx8DC_ASAP7_75t_SL)
