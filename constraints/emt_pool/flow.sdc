# emt_pool for synthesis and layout, with the functional constraints
#
# The scan enable inside the pool comes from a register, so the scan inputs of
# the top's own flops are timed on the functional tree here and get hold repair.
source [file dirname [info script]]/func.sdc
