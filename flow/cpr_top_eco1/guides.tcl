# Routing guides of the released top, which its DEF does not carry

read_views
read_db $::env(ECO_START)
write_guides $::env(BUILD_DIR)/start.guide
puts "stage: $::env(LEVEL) guides of the released top written"
