# Clock-path slew limit under the tree's slew
# The constraints set no clock-path limit, so this case adds one of 15 ps on clk, which every leaf
# net of the tree exceeds.
set_max_transition -clock_path 15 [get_clocks clk]
puts "case: clock-path slew limit of 15 ps on clk"
