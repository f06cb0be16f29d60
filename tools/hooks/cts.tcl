# laypnr settings for the clock tree stage

# Crosstalk cures off
# The repairs would also buffer nets against crosstalk, which no limit of ours
# asks for. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# Skew bound
# Without a bound the tree builder spends skew on setup paths.
lappend cts_options -max_skew $cts_max_skew
