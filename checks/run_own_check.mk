# Own check runner

# $(call run_own_check,COMMAND,LOG) runs a check with its output shown and
# kept in the log. It fails unless the command succeeds and its last line is
# a PASS, and it ends with a FAIL line of its own when the check gave none.
define run_own_check
mkdir -p $(dir $(2)); \
if { $(1); } 2>&1 | tee $(2); then status=0; else status=$$?; fi; \
last="$$(tail -n 1 $(2))"; \
case "$$last" in \
  "PASS: "*) [ $$status -eq 0 ] && exit 0; echo "FAIL: the check exited with status $$status after its verdict" | tee -a $(2);; \
  "FAIL: "*) ;; \
  *) echo "FAIL: the check stopped without a verdict (status $$status)" | tee -a $(2);; \
esac; \
exit 1
endef
