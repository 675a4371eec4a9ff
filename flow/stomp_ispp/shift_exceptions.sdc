# Top scan shift mode: exceptions read after shift.sdc

# The TAP's status request into its clk synchronizer
# Shift holds scan_en at 1, so the synchronizer's first stage, a scan flop on a chain, takes its scan
# input and never its D pin. Its hold check at D compares the TAP's tck tree with the top's register
# tree, 5.5 ns later at slow, which only this mode times together; every other mode bounds the crossing
# by a maximum delay of one clk period without a hold check. Setup at the shift period is still timed.
set_false_path -hold -from [get_clocks tck] -to [get_pins {u_tap/u_status_request_sync/meta*/D}]
