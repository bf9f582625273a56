# content stamps: a stage reruns when the content of its inputs changes, not their dates
# $(call content_stamp,STAMP,FILES) writes STAMP only when the hashes of FILES differ
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:
