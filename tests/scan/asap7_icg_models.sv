// -----------------------------------------------------------------------------
// asap7_icg_models.sv
// ASAP7 clock gate cells for netlist simulation
// -----------------------------------------------------------------------------

// yosys read_liberty skips these cells, because IQ is defined by a statetable.
// The latch is open while CLK is low and takes ENA or SE, as in that table.
`define SCAN_ICG_CELL(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
    logic enable_latched; \
    always_latch if (!CLK) enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
endmodule

// L flavour
`SCAN_ICG_CELL(ICGx1_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx2_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx2p67DC_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx3_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx4_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx4DC_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx5_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx5p33DC_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx6p67DC_ASAP7_75t_L)
`SCAN_ICG_CELL(ICGx8DC_ASAP7_75t_L)

// R flavour
`SCAN_ICG_CELL(ICGx1_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx2_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx2p67DC_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx3_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx4_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx4DC_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx5_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx5p33DC_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx6p67DC_ASAP7_75t_R)
`SCAN_ICG_CELL(ICGx8DC_ASAP7_75t_R)

// SL flavour
`SCAN_ICG_CELL(ICGx1_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx2_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx2p67DC_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx3_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx4_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx4DC_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx5_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx5p33DC_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx6p67DC_ASAP7_75t_SL)
`SCAN_ICG_CELL(ICGx8DC_ASAP7_75t_SL)

`undef SCAN_ICG_CELL
