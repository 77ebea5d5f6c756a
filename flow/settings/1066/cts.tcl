# The grade's constraints already carry 10 ps of hold uncertainty and 75 ps
# of transition, so the margins only cover the steps that follow.
set cts_hold_margin 5

# Flush to prediction is the worst path, and the prediction registers have
# about 90 ps to spare towards their output pins at the grade.
set late_capture {
  u_lookup.pred_* 40
  u_queue.error_flush* 40
}
