# Placement repair limits

# Hold data nets to 1.2 ns of transition at slow. Placement repair otherwise works to the kit's
# default limit of 2.507 ns, and left a 1.46 ns net and a 1.2 ns stage on release 1.2's worst path
# (finding 2 of the review of release 1.2). At 1.0 ns the repair took 8,100 um2 more at placement
# (run r38-p2), more than the area budget of release 1.3 leaves. Only this step takes the limit,
# and the later repairs keep the kit's limit and their own margins.
set_max_transition 1.2 [current_design]
