# Revision 2 of the top: ID bits 3:0 read 2. Bit 0 moves from its tiehi to
# its tielo, bit 1 from its tielo to its tiehi, in the revision field's own
# kept ties beside the host read multiplexer.
_24309_  B1=u_regs.u_revision.g_bit[0].low
_39552_  B1=u_regs.u_revision.g_bit[1].high
