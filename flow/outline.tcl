# Partition outlines, sized for 52% utilization of the placed cells, taps and
# macros from the first synthesis (slice 25,931 cells at ENTRIES 24, u_order
# 35,964). The slice's height sets u_order's (two slices and a channel) and
# keeps the top near 2:1.
set slice_width 131.4
set slice_height 74.0
set order_width 99.6
set channel 12.0
set order_height [expr {2 * $slice_height + $channel}]
