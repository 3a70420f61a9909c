# Registers of release 1.1 whose next state the quiesce patch changes, besides the new ones
u_intake.host_ready_q$_SDFF_PP0_
# CONTROL read (bit 0), IRQ bit 3 (bit 3), STATUS bit 4 (bit 4)
u_regs.u_apb.apb_prdata[0]$_DFF_P_
u_regs.u_apb.apb_prdata[3]$_DFF_P_
u_regs.u_apb.apb_prdata[4]$_DFF_P_
# a CONTROL write while the core is not alive
u_regs.u_apb.apb_pslverr$_DFF_P_
# IRQ bit 3
u_regs.u_apb.apb_irq$_DFF_P_
