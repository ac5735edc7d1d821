# Usage: tclsh flow/tech_lef.tcl PLATFORM_DIR KIT_DIR
#
# Writes a platform folder for the top level under KIT_DIR. Every entry
# links back to the platform, except the technology LEF, which is copied
# with its OVERLAP layer enabled. The slice abstract draws its L on that
# layer, so placement and its checks see the notch as free.
lassign $argv platform kit
if {$platform eq "" || $kit eq ""} {
  error "usage: tclsh flow/tech_lef.tcl PLATFORM_DIR KIT_DIR"
}
set platform [file normalize $platform]
set tech_name asap7_tech_1x_201209.lef

file delete -force $kit
file mkdir $kit/lef
foreach entry [glob -tails -directory $platform *] {
  if {$entry ne "lef"} {
    file link -symbolic $kit/$entry $platform/$entry
  }
}
foreach entry [glob -tails -directory $platform/lef *] {
  if {$entry ne $tech_name} {
    file link -symbolic $kit/lef/$entry $platform/lef/$entry
  }
}

# overlap layer
# The platform carries the layer as a comment block, so only that block is
# changed and every rule stays as shipped.
set handle [open $platform/lef/$tech_name]
set text [read $handle]
close $handle
set commented "#LAYER OVERLAP\n#  TYPE OVERLAP ;\n#END OVERLAP\n"
set enabled "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n"
if {[string first $commented $text] < 0} {
  error "$platform/lef/$tech_name has no commented OVERLAP layer"
}
set text [string map [list $commented $enabled] $text]
if {[regexp -all -line {^LAYER OVERLAP$} $text] != 1} {
  error "expected exactly one OVERLAP layer in the derived $tech_name"
}
set handle [open $kit/lef/$tech_name w]
puts -nonewline $handle $text
close $handle
puts "wrote $kit/lef/$tech_name"
