# Partition pin sides

set_io_pin_constraint -group -order -pin_names $stream -region bottom:*
set_io_pin_constraint -group -order -pin_names $spine -region top:*
