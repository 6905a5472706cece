# Dalby-SPC flow constraints
# Scan enable and test mode stay free here, so that repair times the shift
# paths too.

set sdc_mode flow
source constraints/dalby_spc.sdc
