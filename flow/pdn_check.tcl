# Every supply shape joined, macros included, before any cell is placed

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
