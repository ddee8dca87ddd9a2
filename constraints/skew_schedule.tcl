# Each entry names its sinks (get_pins patterns for macro clock pins or port registers), the offset from the mean
# of the ordinary flops in ns (negative is earlier), the path it serves and the reason.
#
# No offset is scheduled. After the tree the reads and writes of every macro keep setup slack at ss, and hold into
# the macros is repaired like any other path, so every macro clock pin and port register is clocked with the
# ordinary flops.
#
# The schedule that the specification derives (both clock pins of the seven SRAMs at -0.40 ns, for write hold at
# ff, commit fe4ea56) was built by the clock hook in run R21. Sign-off passed there, but its own groups and feeds
# raised idle power to 15.1% of full load against 15%, and the window table's pins routed at -0.68 and -0.70 ns,
# beyond the clock report's 0.25 ns from the listed offset. It stays out of the design until a version meets both.
set skew_schedule {}
