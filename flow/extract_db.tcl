# Extraction in a session of its own
# Writes ${EXTRACT_PREFIX}_slow.spef and _fast.spef from STAGE_INPUT.

source flow/common.tcl
source flow/extract.tcl
read_db $::env(STAGE_INPUT)
puts "stage: read $::env(STAGE_INPUT)"
extract_corners $::env(EXTRACT_PREFIX)
