# Registers of release 1.0 whose next state the DSCP map changes.
#
# The encap header queue holds entry_t, packed from hit (bit 357) down to
# first_length (bits 12:0). TOS lies at bits 307:300 and the IPv4 sum at
# bits 70:53. TOS bits 1:0 stay 0, so bits 301:300 keep their function.
# The register read path takes the map and the new ID in its first mux stage
# (misc_q), in the bits of the four 6-bit fields. The enable flops of the
# encap root gate and of the encap header gate take the settle flag of a
# register write. The new registers (the map and the settle flags) are found
# by the ECO stage itself.
u_encap_header.entry0_q[302]
u_encap_header.entry0_q[303]
u_encap_header.entry0_q[304]
u_encap_header.entry0_q[305]
u_encap_header.entry0_q[306]
u_encap_header.entry0_q[307]
u_encap_header.entry0_q[53]
u_encap_header.entry0_q[54]
u_encap_header.entry0_q[55]
u_encap_header.entry0_q[56]
u_encap_header.entry0_q[57]
u_encap_header.entry0_q[58]
u_encap_header.entry0_q[59]
u_encap_header.entry0_q[60]
u_encap_header.entry0_q[61]
u_encap_header.entry0_q[62]
u_encap_header.entry0_q[63]
u_encap_header.entry0_q[64]
u_encap_header.entry0_q[65]
u_encap_header.entry0_q[66]
u_encap_header.entry0_q[67]
u_encap_header.entry0_q[68]
u_encap_header.entry0_q[69]
u_encap_header.entry0_q[70]
u_encap_header.entry1_q[302]
u_encap_header.entry1_q[303]
u_encap_header.entry1_q[304]
u_encap_header.entry1_q[305]
u_encap_header.entry1_q[306]
u_encap_header.entry1_q[307]
u_encap_header.entry1_q[53]
u_encap_header.entry1_q[54]
u_encap_header.entry1_q[55]
u_encap_header.entry1_q[56]
u_encap_header.entry1_q[57]
u_encap_header.entry1_q[58]
u_encap_header.entry1_q[59]
u_encap_header.entry1_q[60]
u_encap_header.entry1_q[61]
u_encap_header.entry1_q[62]
u_encap_header.entry1_q[63]
u_encap_header.entry1_q[64]
u_encap_header.entry1_q[65]
u_encap_header.entry1_q[66]
u_encap_header.entry1_q[67]
u_encap_header.entry1_q[68]
u_encap_header.entry1_q[69]
u_encap_header.entry1_q[70]
u_regs.misc_q[0]
u_regs.misc_q[1]
u_regs.misc_q[2]
u_regs.misc_q[3]
u_regs.misc_q[4]
u_regs.misc_q[5]
u_regs.misc_q[8]
u_regs.misc_q[9]
u_regs.misc_q[10]
u_regs.misc_q[11]
u_regs.misc_q[12]
u_regs.misc_q[13]
u_regs.misc_q[16]
u_regs.misc_q[17]
u_regs.misc_q[18]
u_regs.misc_q[19]
u_regs.misc_q[20]
u_regs.misc_q[21]
u_regs.misc_q[24]
u_regs.misc_q[25]
u_regs.misc_q[26]
u_regs.misc_q[27]
u_regs.misc_q[28]
u_regs.misc_q[29]
encap_enable_q
encap_header_enable_q
