# Partition outlines, sized for 52% utilization of the placed cells and macros
# from the first synthesis (slice 30,900 cells, u_order 34,700). The slice's
# height sets u_order's (two slices and a channel) and keeps the top near 2:1.
set slice_width 142.0
set slice_height 80.0
set order_width 91.5
set channel 12.0
set order_height [expr {2 * $slice_height + $channel}]
