# laypnr settings for the clock tree stage

# Crosstalk cures off
# The repairs would also buffer nets against crosstalk, which no limit of ours
# asks for. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# Skew bound
# Without a bound the tree builder spends skew on setup paths.
lappend cts_options -max_skew $cts_max_skew

# Skew on purpose
# A negative latency that the flow sets on a register's clock pin is built as
# skew, ahead of the rest of the tree, and then taken off the pin.
lappend cts_options -latency_as_skew
