# Setup repair after placement buffering
# The stock flow repairs setup only after the tree, and the spine's long
# nets to the partitions are missed by far before then.
repair_timing_helper -setup
