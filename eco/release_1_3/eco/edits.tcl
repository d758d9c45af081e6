# =============================================================================
# edits.tcl : spare-cell edit list of release 1.3
# =============================================================================

# Nets are named as synthesis and repair named them in release 1.2's routed
# database. Every flop has QN only, so the new register is read as its
# complement, eco_clear_on_read_n. Cluster r2c2 holds the register, its next
# value and the CTRL read-back, r1c2 the counter clear term and r2c1 the ID
# bit. An OAI22 serves as a NAND2 with A2 and B2 left on the tie net.

# -----------------------------------------------------------------------------
# New nets
# -----------------------------------------------------------------------------

spare_output spare_r2c2_sdfh_1  QN eco_clear_on_read_n
spare_output spare_r2c2_aoi22_1 Y  eco_clear_on_read_mux
spare_output spare_r2c2_nand2_1 Y  eco_clear_on_read_next_n
spare_output spare_r2c2_inv_1   Y  eco_clear_on_read_next
spare_output spare_r2c2_oai22_1 Y  eco_ctrl_select_n
spare_output spare_r2c2_nor2_1  Y  eco_ctrl_select
spare_output spare_r1c2_nand2_1 Y  eco_counter_write_or_read
spare_output spare_r1c2_oai22_1 Y  eco_counter_clear_stage_n
spare_output spare_r2c1_nand2_1 Y  eco_misc_value0

# -----------------------------------------------------------------------------
# cte_regs.sv: clear_on_read_q <= rst ? 0 : CTRL write ? access_wdata[2] : hold
# -----------------------------------------------------------------------------

# _039761_ is the CTRL write at stage 1 and _039760_ its complement, net188
# the complement of access_wdata[2] and net4325 the complement of rst.
spare_input spare_r2c2_aoi22_1 A1 _039761_
spare_input spare_r2c2_aoi22_1 A2 net188
spare_input spare_r2c2_aoi22_1 B1 _039760_
spare_input spare_r2c2_aoi22_1 B2 eco_clear_on_read_n
spare_input spare_r2c2_nand2_1 A  net4325
spare_input spare_r2c2_nand2_1 B  eco_clear_on_read_mux
spare_input spare_r2c2_inv_1   A  eco_clear_on_read_next_n
spare_input spare_r2c2_sdfh_1  D  eco_clear_on_read_next

# The register is clocked by config_clk at the leaf beside the cluster, whose
# registers are NEXTHOP bits of the same gate.
spare_input spare_r2c2_sdfh_1  CLK clknet_leaf_10__020192_

# Scan: chain 6 runs nexthop_q[125], the new flop, then nexthop_q[535], all
# three on that leaf.
spare_input  spare_r2c2_sdfh_1 SE net3067
spare_input  spare_r2c2_sdfh_1 SI _000816_
move_input   {u_regs.nexthop_q[535]$_SDFFE_PP0P_} SI eco_clear_on_read_n
chain_insert spare_r2c2_sdfh_1 {u_regs.nexthop_q[125]$_SDFFE_PP0P_}

# -----------------------------------------------------------------------------
# cte_regs.sv: REG_CTRL read-back {29'd0, clear_on_read_q, ...}
# -----------------------------------------------------------------------------

# misc_value[2] of release 1.2 is NAND2 _055735_ of _024125_ and _024128_.
# Its A input takes _024125_ and (word_q != CTRL or !clear_on_read_q), so the
# CTRL bit joins the value on the shorter of the two paths. _024113_ is the
# complement of the CTRL address decode.
spare_input spare_r2c2_oai22_1 A1 _024113_
spare_input spare_r2c2_oai22_1 A2 eco_clear_on_read_n
spare_input spare_r2c2_oai22_1 B1 _024125_
spare_input spare_r2c2_nor2_1  A  eco_ctrl_select_n
spare_input spare_r2c2_nor2_1  B  eco_ctrl_select_n
move_input  _055735_ A eco_ctrl_select

# -----------------------------------------------------------------------------
# cte_regs.sv: counter_clear_stage = stage1_q && in_counter_q && (write_q || clear_on_read_q)
# -----------------------------------------------------------------------------

# The complement of the counter clear term is OR2 _053458_ of !write_stage
# (_021840_) and !in_counter_q, and a copy of it, OR2 remap6986, serves
# counter 1. Both take !(stage1_q && (write_q || clear_on_read_q)) in place
# of !write_stage, and every counter clear and the counter gate's enable
# follow. _009069_ is the QN of write_q and _021885_ is stage1_q.
spare_input spare_r1c2_nand2_1 A  _009069_
spare_input spare_r1c2_nand2_1 B  eco_clear_on_read_n
spare_input spare_r1c2_oai22_1 A1 _021885_
spare_input spare_r1c2_oai22_1 B1 eco_counter_write_or_read
move_input  _053458_ A eco_counter_clear_stage_n
move_input  remap6986 B eco_counter_clear_stage_n

# -----------------------------------------------------------------------------
# cte_pkg.sv: CTE_ID_VALUE = 32'h4354_4503
# -----------------------------------------------------------------------------

# _024105_ is the complement of misc_value[0] of release 1.2 and _024116_ the
# complement of the ID address decode.
spare_input spare_r2c1_nand2_1 A  _024105_
spare_input spare_r2c1_nand2_1 B  _024116_
move_input  {u_regs.misc_q[0]$_DFFE_PP_} D eco_misc_value0
