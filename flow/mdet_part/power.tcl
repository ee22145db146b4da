# Power grid: M1 and M2 rails, M5 and M6 straps, M6 as the block's supply pins
source [file join $platform_dir openRoad pdn grid_strategy-M1-M2-M5-M6.tcl]
pdngen
global_connect
