# Drops the pins of subchannel 1's DFI read data from the abstract.
/^  PIN dfi1_rddata\[/,/^  END dfi1_rddata\[/d
