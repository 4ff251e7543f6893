# Post-placement check on constraints that name a missing port

# Load the globally placed design with both corners, then run the flow's check on the
# constraints of this case, which must stop with an error
set kit $::env(FLOW_KIT)
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib*]] {
        read_liberty -corner $corner $library
    }
    read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_64x64.lib
}
read_db $::env(CHECK_ODB)
set ::env(FLOW_SDC) [file join [file dirname [info script]] unmatched_port.sdc]
source $::env(FLOW_DIR)/scripts/place_check.tcl
