# FLOW SETTINGS OF THE 1.2 GHZ GRADE
# Sourced by every stage after flow/setup.tcl. Each value replaces the 1.1 GHz grade's default named beside it.

# PIXEL PORT BRANCH
# At 833 ps pixel ready keeps 264 ps from the clock pin's edge for the clock's insertion, the register's
# clock-to-output and the port buffer, and the tree's leaf taps fall either side of the bound: offer each branch
# behind a first buffer too. The capture registers keep the branch that is earliest at FF, which saves hold
# buffers on the pixel inputs, and the pixel ready register takes the one that is earliest at SS.
set ::flow_settings(port_branch_pre) {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set ::flow_settings(port_branch_own_aim) ss

# CLOCK TREE
# Larger sink clusters took about 3 ps off the final revision's mean insertion, which the pixel ready register,
# clocked at a fixed offset before the mean, gains as setup (1.1 GHz grade: 24 sinks within 30 um).
set ::flow_settings(cts_cluster_size) 40
set ::flow_settings(cts_cluster_diameter) 50

# REPAIR MARGINS
# The ECO round repairs setup to 15 ps (1.1 GHz grade: 2 ps), which covers the grade's 10 ps target and the
# difference between the layout tool's extraction and sign-off's.
set ::flow_settings(eco_setup_margin) 15

# Routing moved the port registers 3.6 ps nearer the tree's mean than the clock tree stage's estimate in both
# revisions of release 1.3, and 5.1 ps in the grade's first routed base, so the branches may reach the 5% bar
# itself at this stage (1.1 GHz grade: 5 ps inside it).
set ::flow_settings(port_branch_bound) 0.0

# The pixel ready register gets a branch of its own, since on the shared branch it sat up to 11 ps later than the
# branch's chosen offset.
set ::flow_settings(port_branch_own) {u_tile_asm.pix_ready*}

# The pixel ready register's own branch may stand behind a chain of up to three first buffers. In the base's first
# layout from the RTL with the padding register, the tap levels above the port registers lay 30 and 62 ps or more
# before the tree's mean at SS, and one first buffer bridged neither to the 41.7 ps bar (1.1 GHz grade: one).
set ::flow_settings(port_branch_own_pre_depth) 3
