source flow/common.tcl
read_lef $env(SLICE_LEF)
read_db $results/5_place.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7

# The route must finish with its overflow, so that the congestion over the
# slices can be measured and drawn.
file delete $results/6_congestion.rpt
global_route -congestion_report_file $results/6_congestion.rpt -allow_congestion -verbose

set crossing_report 6_congestion
set congestion_file $results/6_congestion.rpt
source flow/wsb_top/crossings.tcl

save_stage 6_global_route
