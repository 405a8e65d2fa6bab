// Clock gate cells that hold the refine engine's working page gate open, to show the idle power measurement on the
// netlists failing on one top gate that never closes. The other gates keep the latch model of the cell models.
`define HELD_GATE_OPEN(name) \
  module name (GCLK, ENA, SE, CLK); \
    output GCLK; \
    input ENA, SE, CLK; \
    reg enable_latch; \
    bit held = 1'b0; \
    string path; \
    initial begin \
      path = $sformatf("%m"); \
      for (int index = 0; index + 14 <= path.len(); index++) \
        if (path.substr(index, index + 13) == "u_working_gate") \
          held = 1'b1; \
    end \
    always @(CLK or ENA or SE or held) \
      if (!CLK) \
        enable_latch <= ENA | SE | held; \
    assign GCLK = CLK & enable_latch; \
  endmodule

`HELD_GATE_OPEN(ICGx1_ASAP7_75t_L)
`HELD_GATE_OPEN(ICGx2_ASAP7_75t_L)
`HELD_GATE_OPEN(ICGx2p67DC_ASAP7_75t_L)
`HELD_GATE_OPEN(ICGx3_ASAP7_75t_L)
`HELD_GATE_OPEN(ICGx4DC_ASAP7_75t_L)
`HELD_GATE_OPEN(ICGx4_ASAP7_75t_L)
`HELD_GATE_OPEN(ICGx5_ASAP7_75t_L)
`HELD_GATE_OPEN(ICGx5p33DC_ASAP7_75t_L)
`HELD_GATE_OPEN(ICGx6p67DC_ASAP7_75t_L)
`HELD_GATE_OPEN(ICGx8DC_ASAP7_75t_L)
`HELD_GATE_OPEN(ICGx1_ASAP7_75t_SL)
`HELD_GATE_OPEN(ICGx2_ASAP7_75t_SL)
`HELD_GATE_OPEN(ICGx2p67DC_ASAP7_75t_SL)
`HELD_GATE_OPEN(ICGx3_ASAP7_75t_SL)
`HELD_GATE_OPEN(ICGx4DC_ASAP7_75t_SL)
`HELD_GATE_OPEN(ICGx4_ASAP7_75t_SL)
`HELD_GATE_OPEN(ICGx5_ASAP7_75t_SL)
`HELD_GATE_OPEN(ICGx5p33DC_ASAP7_75t_SL)
`HELD_GATE_OPEN(ICGx6p67DC_ASAP7_75t_SL)
`HELD_GATE_OPEN(ICGx8DC_ASAP7_75t_SL)
