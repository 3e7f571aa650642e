# Registers whose next state the RTL patch changes. A new register names
# the routed register whose clock and scan enable nets it takes.
u_ingress.window_cover$_DFF_P_          u_ingress.window_ok$_DFF_P_
u_ingress.decode_fits$_DFF_P_           u_ingress.decode_atomic$_DFF_P_
u_ingress.decode_op[0]$_DFF_P_
u_ingress.decode_op[1]$_DFF_P_
u_completion.stage_status[0]$_DFF_P_
u_completion.stage_status[1]$_DFF_P_
