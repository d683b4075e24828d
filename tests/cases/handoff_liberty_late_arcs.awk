# Moves every arc of a Liberty model as a clock 25 ps late inside the block would, the error that
# counting the clock port's driving cell into the model makes: clock-to-output and hold 25 ps
# longer, setup 25 ps shorter. The Liberty check must reject the result.
/timing\(\)/ { shift = 0 }
/timing_type : rising_edge/ { shift = 25 }
/timing_type : hold_rising/ { shift = 25 }
/timing_type : setup_rising/ { shift = -25 }
shift && /(cell_rise|cell_fall|rise_constraint|fall_constraint)\(/ { table = 1 }
table && /values\(/ {
  match($0, /"[^"]*"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), value, ",")
  list = ""
  for (i = 1; i <= count; i++) {
    list = list (i > 1 ? "," : "") sprintf("%.5f", value[i] + shift)
  }
  $0 = substr($0, 1, RSTART) list substr($0, RSTART + RLENGTH - 1)
  table = 0
}
{ print }
