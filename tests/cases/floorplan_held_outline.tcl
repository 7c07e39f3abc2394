source flow/atc1g25_config.tcl

# A held outline one column of sites narrower than the layout
set core_size {290.46 207.36}
