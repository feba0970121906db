# Read after Verilator's makefile of the top bench. The object files named in
# UNOPTIMIZED hold only the bench's long coroutines (scripts/unoptimized_units.py
# chooses them) and are compiled at -O0 and outside link-time optimization.
# They include the precompiled header's source, since its compiled form holds
# the optimized settings. Command-line settings need the override.
ifneq ($(strip $(UNOPTIMIZED)),)
$(UNOPTIMIZED): override OPT_FAST := -O0
$(UNOPTIMIZED): override USER_CPPFLAGS := $(filter-out -flto -fprofile-use -fprofile-partial-training,$(USER_CPPFLAGS))
$(UNOPTIMIZED): override VM_USER_CFLAGS := $(filter-out -flto,$(VM_USER_CFLAGS))
$(UNOPTIMIZED): override VK_PCH_I_FAST := $(CFG_CXXFLAGS_PCH_I) $(VK_PCH_H)
endif
