# 6.00 ns speed grade settings

# Clock tree
# The SRAMs are clocked 0.75 ns before the registers, so that the SRAM read path fits 6.00 ns.
set sram_clock_lead 0.75
set sram_clock_lead_tolerance 0.10

# Spares
# Release 1.3's clusters, placed by this flow after detailed placement and before the tree.
set spare_cells 1
# The tree and repair add cells later, so 2 % of the cells placed now keeps the spares within 2 % once routed.
set spare_max_share 2.0
