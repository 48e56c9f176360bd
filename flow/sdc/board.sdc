# spi_miso carries 9.7 pF on the board, so that with the tri-state pad's own
# 0.25 pF its pin stays within the 10 pF where the pad's tables end. Read after
# each mode's own file, which loads every output with 10 pF.
set_load 9.7 [get_ports spi_miso]
