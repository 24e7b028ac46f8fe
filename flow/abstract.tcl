# Abstract LEF of the chip

read_db $::env(STAGE_INPUT)
puts "abstract: read $::env(STAGE_INPUT)"

# Block every occupied layer over the whole die
# Nothing is routed over a finished chip, and its routed shapes would only
# lengthen the LEF.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
puts "abstract: wrote $::env(VIEW_OUTPUT)"
