# ============================================================================
# cls_slice_func.sdc
# Functional mode of the slice, read after cls_slice.sdc by sign-off
# ============================================================================

# In func the top holds scan_en low at its port (constraints/spurge_cls.sdc),
# and the slice's scan_en pin is driven from there through buffers only, so
# the slice holds it low too. The flow reads cls_slice.sdc alone and times
# scan_en as free, so that the shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
