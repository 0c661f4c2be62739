# Router session of the hand-off views in the Makefile, one for each script, corner and mode,
# and of the test die in which the abstract is routed
LAYOUT_SESSION = laypnr -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
