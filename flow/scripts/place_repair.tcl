# Setup repair after placement buffering
# Timing-driven placement alone leaves the slice's first multiplier stage
# short of the cycle, and the stock flow repairs setup only after the tree.
repair_timing_helper -setup
