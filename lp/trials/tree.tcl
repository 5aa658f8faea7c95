# ============================================================================
# tree.tcl  Settings of the power clock tree trial
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The port registers must stay within 300 ps of their mean. A bound of
# 250 ps on the whole spread keeps them there with 50 ps left for routing,
# and hold repair meets what the wider spread costs at the fast corner.
set cts_max_skew 0.25

# The upper levels are built from cells of drive 8 at most, which take
# less internal power for each edge than those of drive 16.
set cts_options [list -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}]
