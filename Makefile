# Lucca-PKU

include tools/tools.mk
