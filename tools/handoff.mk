# Router session of the hand-off views in the Makefile: one script, one corner
LAYOUT_SESSION = laypnr -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
