set tapped_macros {fakeram_*}
