# The speed grade's ECO rounds at 600 ps on the compact's routed layout, into build/compact600/eco1 and on

ECO_PERIOD := 600
ECO_ROUNDS := 1 2
ECO_VIEWS_DIR := build/compact600/views

# Setup and hold slack that each round aims for, in ps, and its own fixes ahead of the repair
ECO_SETUP_MARGIN_1 := 10
ECO_HOLD_MARGIN_1 := 5
ECO_FIXES_1 := flow/scutum_spgemm_compact600/round1.tcl

# Round 1's hold repair padded ends that met hold narrowly, and took an operand input's setup slack from
# +30.3 to -0.2 ps (run 25). Round 2 pads only the ends that miss its hold margin.
ECO_SETUP_MARGIN_2 := 10
ECO_HOLD_MARGIN_2 := 5
ECO_HOLD_OPTIONS_2 := $(PNR_HOLD_MISSED_ONLY)

# Checks of the speed grade's own besides the ECO revision's: the four-state run, the last round timed
# at the other two bins' periods, and its abstract against the compact's
ECO_EXTRA_CHECKS := xprop eco-timing-625 eco-timing-652 check-abstract check-abstract-fails
