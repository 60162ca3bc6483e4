# Top settings with a keep-out smaller than the monitor needs
source flow/pku_top/settings.tcl
set keepout {0 0 20 20}
