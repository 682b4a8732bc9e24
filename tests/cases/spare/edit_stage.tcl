# a copy of a stage database with a kept case applied, for the checks that read their stage from disk
read_db $::env(STAGE_DB)
puts "case: $::env(CASE)"
source $::env(CASE)
write_db $::env(EDITED_DB)
