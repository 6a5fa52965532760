# The demux's GDS files against run R-036's checksums: its RTL and flow are
# release 2.0's, so its layouts must still be release 2.0's, byte for byte

BASE_GDS_SUMS ?= runs/r036_gds.sha256
BASE_GDS_DIR ?= build
BASE_GDS_FILES := rxl_demux/rev_a/6_final.gds rxl_demux/rev_b/6_final.gds

base-gds:
	@test -f $(BASE_GDS_SUMS) || { echo "FAIL  no checksum file $(BASE_GDS_SUMS)"; exit 1; }
	@status=0; \
	for file in $(BASE_GDS_FILES); do \
	  expected=$$(awk -v file=$$file '$$1 !~ /^#/ && $$2 == file { print $$1 }' $(BASE_GDS_SUMS)); \
	  if [ $$(echo "$$expected" | grep -c -E '^[0-9a-f]{64}$$') != 1 ]; then \
	    echo "FAIL  $(BASE_GDS_SUMS) gives no single checksum for $$file"; status=1; continue; fi; \
	  if [ ! -f $(BASE_GDS_DIR)/$$file ]; then echo "FAIL  $(BASE_GDS_DIR)/$$file is missing"; status=1; continue; fi; \
	  found=$$(sha256sum <$(BASE_GDS_DIR)/$$file | cut -c1-64); \
	  if [ "$$found" = "$$expected" ]; then echo "PASS  $(BASE_GDS_DIR)/$$file $$(echo $$found | cut -c1-16)"; \
	  else echo "FAIL  $(BASE_GDS_DIR)/$$file is $$(echo $$found | cut -c1-16), run R-036's is $$(echo $$expected | cut -c1-16)"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "BASE GDS PASS, the demux's GDS files are run R-036's"; else echo "BASE GDS FAIL"; fi; \
	exit $$status

.PHONY: base-gds
