# Slice partition, make settings

bwe_slice_NAME := slice
bwe_slice_SDC_FILES := constraints/bwe_slice/flow.sdc
bwe_slice_VIEW_SDC := constraints/bwe_slice/views.sdc
bwe_slice_BLOCK_VIEWS :=
bwe_slice_FUNC_SDC_FILES := constraints/bwe_slice/func.sdc constraints/bwe_slice/drivers.sdc constraints/bwe_slice/interfaces.sdc
bwe_slice_VIEW_CORNERS := SS TT FF
# the flow's constraints with the files that they source, which its stages' stamps count
bwe_slice_FLOW_SDC_INPUTS := $(bwe_slice_SDC_FILES) constraints/bwe_slice/views.sdc constraints/bwe_slice/drivers.sdc constraints/bwe_slice/interfaces.sdc
# the files that only the level's ECO reads
bwe_slice_ECO_FILES :=
