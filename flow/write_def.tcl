# Stage layout as DEF

read_db $::env(ODB)
write_def $::env(DEF)
puts "def: wrote $::env(DEF)"
