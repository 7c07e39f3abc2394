# Registers whose next state revision 2 changes: the read data bits of the
# ID value and of PARITY_STATUS, and the error answer of the new address.
# The registers that revision 2 adds are found by name.
u_csr_regs.ack_rdata[0]
u_csr_regs.ack_rdata[1]
u_csr_regs.ack_rdata[2]
u_csr_regs.ack_rdata[3]
u_csr_regs.ack_err
