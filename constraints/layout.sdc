# Offload engine, functional mode as the layout flow times it (times in ps, capacitance in fF)

# The flow copies this file into its results, so the functional constraints are found from the project.
source [file join $::env(PROJECT_DIR) constraints func.sdc]

# Scan enable
# The flow leaves scan_en free, so that the shift paths between neighbours in a chain are timed on
# the functional trees and get hold repair. scan_en itself has no input delay and stays untimed.
unset_case_analysis [get_ports scan_en]
