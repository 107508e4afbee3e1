# grade C0: the functional clock in ps, and A0's core outline (width and height in um), which keeps
# every macro and pin where A0 has it
C0_CLK_PERIOD := 909
C0_CORE_OUTLINE := 127.224 127.440
