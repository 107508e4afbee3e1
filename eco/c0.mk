# grade C0: B0's sources with C0's own patches where it has them, laid out anew at the C0 clock with
# every clk scan chain of the top ending in the south strip
include eco/c0/settings.mk

$(eval $(call grade,c0,C0,$(wildcard eco/c0/rtl.patch eco/c0/bench.patch)))
