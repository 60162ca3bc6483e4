# Top settings that let signals route on M8, which carries power only
source flow/pku_top/settings.tcl
set signal_layers M2-M8
