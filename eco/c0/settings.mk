# grade C0: the functional clock in ps, and A0's core outline (width and height in um), which keeps
# every macro and pin where A0 has it
C0_CLK_PERIOD := 909
C0_CORE_OUTLINE := 127.224 127.440

# layout settings of the grade, passed to the flow's scripts in their environment: every clk scan
# chain of the top ends in the south strip
C0_LAYOUT := SCAN_ENDS_SOUTH=1
