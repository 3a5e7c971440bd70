# Extraction of a routed database in a session of its own
# Writes build/parasitics/STAGE_CORNER.spef for each corner; run with EXTRACT_DB and EXTRACT_STAGE.
source flow/post_route.tcl
read_db $::env(EXTRACT_DB)
write_corner_spefs $::env(EXTRACT_STAGE)
