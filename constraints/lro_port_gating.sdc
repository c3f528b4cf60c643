# clock gating checks at the port mux
# Each side gate is a NAND of its clock and its enable. The enable must not
# change while the clock input is high, so a select that changes at the
# wrong time shows as a gating setup or hold miss.
set_clock_gating_check -high -setup 0 -hold 0 [get_cells {u_clk_sel.u_a_gate.u_cell u_clk_sel.u_b_gate.u_cell}]
