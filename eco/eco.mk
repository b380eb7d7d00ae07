# FINAL DROP
# The final drop is kept as patches against the base. eco-quota copies the
# base sources into build/eco/quota and applies every patch of eco/quota
# there, so the base itself is never touched. A patch that does not apply
# exactly stops the target.
ECO_QUOTA := build/eco/quota

.PHONY: eco-quota

eco-quota:
	rm -rf $(ECO_QUOTA)
	mkdir -p $(ECO_QUOTA)/doc
	cp -r rtl model tb macros constraints $(ECO_QUOTA)/
	cp doc/interface.rst $(ECO_QUOTA)/doc/
	for change in eco/quota/*.patch; do \
		echo "applying $$change"; \
		patch -d $(ECO_QUOTA) -p1 --no-backup-if-mismatch --forward --fuzz=0 --reject-file=- -i $(CURDIR)/$$change; \
	done
