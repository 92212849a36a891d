# One top-level make at a time on a build folder

# Two makes on one build folder race on its signature files and can rebuild
# a released database in place, so a top-level make holds an exclusive flock
# on build/.make.lock while it runs, and a second one stops at once. Makes
# started from recipes (MAKELEVEL above 0), sign-off's fault commands among
# them, run under the lock of the make that started them. -n and -q build
# nothing and take no lock.
ONE_MAKE_FOLDER := build
ONE_MAKE_LOCK   := $(ONE_MAKE_FOLDER)/.make.lock

# The lock is held by a watcher that shares its open file and ends within
# 0.2 s of the make, so a killed make frees the folder too, and a lock whose
# make has just ended is waited for. Prints taken, held (after a restart of
# the same make) or busy with the holder's process id and command line.
define one_make_take
make_pid=$$PPID; \
[ -d $(ONE_MAKE_FOLDER) ] || mkdir -p "$$(readlink -m $(ONE_MAKE_FOLDER))" || exit 0; \
exec 9>>$(ONE_MAKE_LOCK) || exit 0; \
if ! flock -n 9; then \
  holder=$$(cat $(ONE_MAKE_LOCK)); \
  if [ "$$holder" = "$$make_pid" ]; then echo held; exit 0; fi; \
  if { [ -n "$$holder" ] && kill -0 "$$holder" 2>/dev/null; } || ! flock -w 2 9; then \
    holder=$$(cat $(ONE_MAKE_LOCK)); \
    echo busy $${holder:-unknown} $$(tr '\0' ' ' 2>/dev/null < /proc/$$holder/cmdline | cut -c1-200); exit 0; \
  fi; \
fi; \
echo $$make_pid > $(ONE_MAKE_LOCK); \
tail --pid=$$make_pid -s 0.2 -f /dev/null < /dev/null > /dev/null 2>&1 & \
echo taken
endef

ifeq ($(MAKELEVEL),0)
ifeq (,$(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS))))
ONE_MAKE_STATE := $(shell $(one_make_take))
ifeq ($(firstword $(ONE_MAKE_STATE)),busy)
$(error build folder $(ONE_MAKE_FOLDER) ($(realpath $(ONE_MAKE_FOLDER))) is in use by make process $(word 2,$(ONE_MAKE_STATE))$(if $(word 3,$(ONE_MAKE_STATE)), ($(wordlist 3,100,$(ONE_MAKE_STATE))),). Only one top-level make may run on a build folder; start this one when that one has ended)
endif
ifeq ($(filter taken held,$(ONE_MAKE_STATE)),)
$(error cannot lock build folder $(ONE_MAKE_FOLDER) with flock on $(ONE_MAKE_LOCK))
endif
endif
endif
