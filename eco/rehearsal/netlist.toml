# A spare inverter pair in front of the interrupt enable bit 3, which has
# 641 ps of setup and 63 ps of hold slack in the base. The function stays,
# so sign-off's equivalence check runs against the base's own synthesis.
level = "adare_wpc"
function_kept = true

[[insert]]
pin = "u_regs.irq_enable[3]$_DFFE_PP_/D"
cells = ["INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L"]
