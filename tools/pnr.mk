# Place-and-route command

# Threads are pinned to four per run, and the stage scripts set the same count
PNR ?= laypnr -no_init -exit -threads 4
