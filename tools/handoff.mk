# Router session of the hand-off views in the Makefile, one for each script, corner and mode
LAYOUT_SESSION = laypnr -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
