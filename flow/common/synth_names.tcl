# Flatten before anything is kept, so that register bits nobody reads are gone and a
# register at a module's output takes the parent's net name, as in a flat reading of the RTL.
yosys proc
flatten
opt_clean

# Map unpacked arrays here, one register an element. Left to synthesis, memory_share
# widens a two-word array (history_set) into a single word named history_set[0].
memory_collect
memory_map
opt_clean

# one kept cell a register bit, so that no two bits with the same next state are merged
simplemap {t:$*ff*} {t:$*latch*}
opt_clean
setattr -set keep 1 {t:$_*FF*} {t:$_DLATCH*}
