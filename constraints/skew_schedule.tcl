# Each entry names its sinks (get_pins patterns for macro clock pins or port registers), the offset from the mean
# of the ordinary flops in ns (negative is earlier), the path it serves and the reason.
#
# No offset is scheduled. After the tree the reads and writes of every macro keep setup slack at ss, and hold into
# the macros is repaired like any other path, so every macro clock pin and port register is clocked with the
# ordinary flops.
set skew_schedule {}
