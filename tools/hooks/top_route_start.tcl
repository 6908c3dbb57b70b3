# H-tree layers of the top

# Hold the tree's nets to M6 and M7, where its non-default rule applies
set_net_routing -layers M6-M7 [get_nets $::tree_nets]
puts "route: [llength $::tree_nets] H-tree nets held to M6 and M7"
