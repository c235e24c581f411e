# Registers hung on a nearer leaf, on the flow's own global routes
# Run after the flow's global route and repair, before the stage's database is written.
# The global routes that the balance step (route_balance.tcl) makes for itself do not show
# a leaf wire's own delay: on run r43 they put u_output_port.mvo_addr[1] to [4], 22.7 to
# 27.2 um from their leaf buffer, 0.6 to 0.9 ps after that leaf's mean at SS, and the
# flow's global routes at the end of the same stage 19.4 ps after it, as r42's sign-off
# found them. The step therefore runs here, on the stage's final parasitics, and only the
# nets whose loads changed are routed again (global_route -start_incremental and
# -end_incremental), so that no other global route changes. A register stays where the
# earlier clock would leave a path into it under 10 ps of setup at SS or a path from it
# under 10 ps of hold at FF.

source [file join [file dirname [info script]] clock_htree.tcl]

global_route -start_incremental
set moved [clock_rehang_clock clk 15.0 10.0 10.0]
incr moved [clock_rehang_clock axi_clk 15.0 10.0 10.0]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_rehang.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
utl::info FLW 910 "$moved registers hung on a nearer leaf after global route."
