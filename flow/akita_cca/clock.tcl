# Akita-CCA clocks for placement

# Clock ports and the scan chains of each domain
set clock_domains {
    clk_core {0 1 2 3 4 5 6}
    clk_apb {7}
}

# Estimate clock wires on Metal5 and Metal4, where the trunk and spines will run
set_wire_rc -clock -layer Metal5
