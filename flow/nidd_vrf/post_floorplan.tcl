# After the floorplan: the scan flops replace the plain ones (which makes new instances), and
# then the dispatch station's registers and output gates get their region.
source $::env(REPO_DIR)/flow/scan/swap_flops.tcl
source [file join [file dirname [info script]] station_region.tcl]
