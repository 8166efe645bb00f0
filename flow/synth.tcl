# Synthesis hierarchy

# Keep every unit as a module of its own, so that its cells can be counted
set units {fhc_ingress fhc_lanes fhc_basis_bank fhc_tracker fhc_quantizer fhc_egress fhc_config}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  set name [lindex [split [string trimleft $module \\] \$] 0]
  if {$name in $units} {
    puts "Keeping unit $module"
    setattr -mod -set keep_hierarchy 1 $module
  }
}
