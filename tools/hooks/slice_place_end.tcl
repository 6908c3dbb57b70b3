# Routability of the placed slice

# Route a copy globally without timing and report the crowded places, so
# that a floorplan that cannot route shows at placement
set routable [check_routability -report_file $::build/3_routability.rpt]
puts "place: routability check [expr {$routable ? {passes} : {fails}}], crowded places in $::build/3_routability.rpt"
