source flow/common/setup.tcl

read_physical_views
read_libraries {SS FF}
read_verilog tests/cases/stage_slack_bad/netlist.v
link_design stage_slack_bad
read_sdc tests/cases/stage_slack_bad/constraints.sdc

# The route gate wants the router's marker count, so an empty report stands in
file mkdir $build_dir/reports
close [open $build_dir/reports/route_drc.rpt w]
report_stage route
