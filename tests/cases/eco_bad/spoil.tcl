# Resize one cell in twenty of the final database, and swap the first two input nets of another

set index 0
dict for {name cell} $final {
  incr index
  if {$index % 20 == 0} {
    dict set final $name [list SPOILT [lindex $cell 1] [lindex $cell 2]]
  } elseif {$index % 20 == 10 && [llength [lindex $cell 2]] >= 4} {
    lassign [lindex $cell 2] first_pin first_net second_pin second_net
    set inputs [lreplace [lindex $cell 2] 0 3 $first_pin $second_net $second_pin $first_net]
    if {$first_net ne $second_net} {
      dict set final $name [list [lindex $cell 0] [lindex $cell 1] $inputs]
    }
  }
}
