# laypnr: the tree builder spends skew on timing unless it is bounded, so the
# tree keeps to a balance of 40 ps and leaves the rest of the 80 ps to
# routing and derates. Leaves aim at 50 ps of slew at SS, which keeps the
# clock pins under 60 ps at TT.
lappend cts_args -max_skew 40 -max_slew 50
