# Dalby-SPC shift mode

set sdc_mode shift
source constraints/dalby_spc.sdc
