# Constraints with a port that does not exist

source [file join [file dirname [info script]] ../../flow/constraints/sra_stage.sdc]

# Name a fifth update pipe, which the post-placement check must refuse
set_input_delay -max 375 -clock clk_core [get_ports upd4_valid]
