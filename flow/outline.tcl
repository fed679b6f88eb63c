# Partition outlines, sized for 52% utilization of the routed cells, taps and
# macros. The first routed builds filled 55.7% of the slice and 57.3% of
# u_order at 131.4 and 99.6 um wide, since the tree, port, repair and hold
# buffers came on top of the placed cells. The slice's height sets u_order's
# (two slices and a channel) and keeps the top near 2:1.
set slice_width 138.0
set slice_height 74.0
set order_width 108.0
set channel 12.0
set order_height [expr {2 * $slice_height + $channel}]
