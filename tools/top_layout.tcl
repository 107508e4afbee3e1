# Repairs otherwise sharpen every edge into and over the hardened cores against crosstalk, which no
# limit of the project asks for, and the hold repair behind them then pads the faster paths: thousands
# of buffers at the top. The setting is kept in the database.
set_signoff_parts -noise_cures 0

# Hold repair otherwise also pads ends that already meet the margin narrowly, at some twenty buffers
# an end.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
