# Caracara-CSR memory test mode

source [file join [file dirname [info script]] func.sdc]

# BIST enables
# Hold every macro's BIST enable high, so that the march paths through the
# macros' BIST ports are timed in place of the functional ones.
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set_case_analysis 1 [get_pins -of_objects $macros -filter "name =~ ?_BIST_EN"]
