# Top level, make settings

indigirka_bwe_NAME := top
indigirka_bwe_SDC_FILES := constraints/indigirka_bwe/flow.sdc constraints/indigirka_bwe/scan.sdc
indigirka_bwe_BLOCK_VIEWS := build/bwe_slice/views/bwe_slice.lef build/bwe_slice/views/bwe_slice_SS.lib build/bwe_slice/views/bwe_slice_FF.lib
indigirka_bwe_FUNC_SDC_FILES := constraints/indigirka_bwe/func.sdc constraints/indigirka_bwe/drivers.sdc constraints/indigirka_bwe/interfaces.sdc constraints/indigirka_bwe/scan.sdc
indigirka_bwe_VIEW_CORNERS := SS FF
indigirka_bwe_BLOCK_GDS := build/bwe_slice/final.gds
# the flow's constraints with the files that they source, which its stages' stamps count
indigirka_bwe_FLOW_SDC_INPUTS := $(indigirka_bwe_SDC_FILES) constraints/indigirka_bwe/drivers.sdc constraints/indigirka_bwe/interfaces.sdc
# the files that only the level's ECO reads: clock balance, port trees and settings
indigirka_bwe_ECO_FILES := flow/block_clocks.tcl flow/clock_lib.tcl flow/port_trees.tcl flow/config/indigirka_bwe_eco.tcl
