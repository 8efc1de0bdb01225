# Layout reading for the picture scripts

# Check the settings, then read the LEF views and the DEF
proc read_layout {name settings} {
  foreach setting [concat {DEF TECH_LEF SC_LEF ADDITIONAL_LEFS} $settings] {
    if {![info exists ::env($setting)]} {
      puts "$name: $setting is not set"
      exit 1
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  puts "$name: read $::env(DEF)"
}
