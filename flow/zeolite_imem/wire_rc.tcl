# Signal wire RC

# Estimate signal wires as M6. The top's long nets cross the partitions, where
# only M6 and M7 are free, and the platform's average over all layers would
# charge them nearly three times the resistance of M6. The short nets in the
# strips and channels are too short for their resistance to matter.
set_wire_rc -signal -layer M6
