source [file dirname [info script]]/own_helpers.tcl

set check "extraction of $env(LEVEL)"
read_layout $check $env(CHECK_DEF)

# The LEFs give the vias no resistance, so the kit's RC file sets it, which
# needs the library's units.
read_liberty [lindex $env(LIBS_SS) 0]
source $env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
write_spef $env(EXTRACT_SPEF).new
file rename -force $env(EXTRACT_SPEF).new $env(EXTRACT_SPEF)
