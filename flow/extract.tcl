# Parasitics of a routed stage, extracted in a session of their own.
# Extraction rewrites the wires of the database it reads, so a stage that
# saves its database reads this SPEF instead of extracting.
set start_time [clock seconds]
set stage $::env(EXTRACT_STAGE)
read_db $::env(OUT)/$stage.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/$stage.spef.new
file rename -force $::env(OUT)/$stage.spef.new $::env(OUT)/$stage.spef
puts "extract: $stage.spef in [expr {[clock seconds] - $start_time}] s"
