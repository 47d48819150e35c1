# Placed timing report
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the slow corner
foreach lib [glob $platform/lib/NLDM/*SS*.lib*] {
  if {![string match *SRAM* $lib] && ![string match *250407* $lib] && ![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach lib [glob $platform/lib/NLDM/*DFFHQN*_SS_*FAKE.lib] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Load the placed block with the functional constraints
read_db $::env(ODB)
read_sdc constraints/pcu_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Report the worst paths
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end -fields {}
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 0
