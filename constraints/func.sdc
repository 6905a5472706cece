# Dalby-SPC func mode

set sdc_mode func
source constraints/dalby_spc.sdc
