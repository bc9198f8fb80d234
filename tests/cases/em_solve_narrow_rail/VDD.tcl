namespace eval ::so {}
set ::so::net "VDD"
set ::so::volts "1.08"
set ::so::watts [list "u_load" "2.0e-4"]
set ::so::ohms [list "Metal1" "0.135"]
set ::so::sources [list [list "Metal1" [list "9000" "3000" "11000" "4500"]]]
