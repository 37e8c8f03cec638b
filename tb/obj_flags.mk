# Read by make inside the Verilator build of the top-level testbench (tb/Makefile passes it
# with -MAKEFLAGS). Vtb_top___024root__0.cpp holds the testbench's initial blocks, into which
# Verilator inlines every scenario task and every harness task at each call: one coroutine of
# about 214,000 lines, which g++ 12 compiled in 947 s at -O1 and in 68 s at -O0 on the build
# machine (Verilator 5.046), where the whole build had taken 1,514 s at -O2. The design's code
# is in the other files and keeps -O2. The precompiled header was built at -O2, which g++ will
# not use at -O0, so this file goes without it. Should Verilator name the file otherwise, the
# rule matches nothing and the file is compiled at -O2 as before: slower, no different.
Vtb_top___024root__0.o: CPPFLAGS += -O0
Vtb_top___024root__0.o: VK_PCH_I_FAST =
