# Registers whose data changes
u_core/r1[0]$_DFF_P_
u_core/r2[0]$_DFF_P_
