# TRAININGS freezes and unfreezes one cycle after the other three counters
s/event_training_q <= event_training && !freeze_next;/event_training_q <= event_training \&\& !freeze;/
