# Hand-off parasitics
source flow/lib/common.tcl
source flow/lib/extract.tcl

set corner $::env(CORNER)
set spef $::env(HANDOFF)/${design}_$corner.spef
puts "handoff: reading $build/final.odb"
read_db $build/final.odb

# Extract with the kit's nominal rules, scaled to the corner
extract_corner_parasitics $corner $spef
puts "handoff: wrote $spef"
