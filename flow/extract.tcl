# Extraction of a routed stage
# The extractor rewrites every net's wire and drops the router's patches, so
# it runs in a session of its own and writes only the parasitics; a router
# that read the rewritten wires back counted 790,543 violations on the top
# in the first tenth of its first pass.
source flow/open.tcl
set stage $::env(STAGE)
read_db $results/$stage.odb

# Give M8 and M9 the extraction rules' resistance, which the kit's layer values leave out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract with the kit's one rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/${stage}_extracted.spef.tmp
file rename -force $results/${stage}_extracted.spef.tmp $results/${stage}_extracted.spef
puts "Wrote $results/${stage}_extracted.spef"
