# Place-and-route executable for the layout stages (flow/layout.mk)
PNR ?= laypnr
PNR_ARGS ?= -no_init -no_splash -exit -threads $(THREADS)
