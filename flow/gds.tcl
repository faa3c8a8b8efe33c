# Final layout stream of a level
source flow/config/platform.tcl
source flow/config/$::env(LEVEL).tcl
set results $::env(RESULTS_DIR)

# Collect the views that the stream needs, each by its full path
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set cell_gds {}
foreach vt $vt_list {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach lef $block_lefs {
  lappend lefs [file normalize $lef]
}
# The hardened blocks' streams, which make names in BLOCK_GDS
set block_gds {}
foreach gds [expr {[info exists ::env(BLOCK_GDS)] ? $::env(BLOCK_GDS) : {}}] {
  lappend block_gds [file normalize $gds]
}
if {[llength $block_gds] != [llength $block_lefs]} {
  error "the level has [llength $block_lefs] block views but [llength $block_gds] block streams"
}

# Stream the final DEF. The fakeram and fakeregfile macros ship no layout, so
# they stay empty cells, which sign-off reads as black boxes.
exec klayout -b -r flow/gds.py \
  -rd tech=$platform_dir/KLayout/asap7.lyt \
  -rd def_file=$results/final.def \
  -rd top=$design_top \
  -rd lefs=$lefs \
  -rd cell_gds=$cell_gds \
  -rd block_gds=$block_gds \
  -rd allow_empty=fake.* \
  -rd out=$results/final.gds >@ stdout 2>@ stderr
