# Top settings of the layout check cases

export DESIGN_NAME = dedup_top
export PLATFORM = asap7

export TOP_PORT_MASTER = dedup_port
export TOP_PORT_PATTERN = u_port(\d+)
export TOP_BANK_MASTER = fakeram_256x128
export TOP_BANK_PATTERN = g_slice\W*(\d+)\W.*u_bank_([ab])
export TOP_PARTITION_CHANNEL = 10

export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
