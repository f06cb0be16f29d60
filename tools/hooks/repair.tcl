# laypnr settings for hold repair, in every stage that repairs hold

# Padding only where hold is missed
# By default the repair also keeps slack in hand at ends that already meet the
# hold margin. On the top's global routes that took 10,883 hold cells where
# 5,484 met the same margin at every end.
lappend hold_repair_options -hold_missed_only
