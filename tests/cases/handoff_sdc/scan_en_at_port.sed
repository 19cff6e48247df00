/^# The case of scan_en is set on the pins/i\
set_case_analysis 1 [get_ports scan_en]
/^# The case of scan_en is set on the pins/,/^# test enable are left out/d
/^set_case_analysis 1 \[get_pins /d
/^set_disable_timing -from CLK -to SE /d
