# Murphi models of the coherence protocol and the tag-directory pipeline

CHECK := ./check.sh

# each run uses two threads, so runs go one at a time
.NOTPARALLEL:

.PHONY: all protocol pipeline protocol-variants pipeline-variants

all: protocol pipeline protocol-variants pipeline-variants

protocol:
	$(CHECK) protocol protocol_one_line pass
	$(CHECK) protocol protocol_two_lines pass LINES=2 CORES_R=1 CORES_H=1

pipeline:
	$(CHECK) pipeline pipeline pass

# Variants run on one thread, so that the search order and the first error
# found are the same on every run, and with one core in the home's cluster.
VARIANT_CHECK := THREADS=1 $(CHECK)

protocol-variants:
	$(VARIANT_CHECK) protocol protocol_hold_every_snoop 'liveness property "every transaction ends" violated' CORES_H=1 VARIANT=1
	$(VARIANT_CHECK) protocol protocol_put_beside_request 'invariant "every copy and replica is known to the home" failed' CORES_H=1 VARIANT=2
	$(VARIANT_CHECK) protocol protocol_taken_putx_clean 'invariant "a clean home line equals memory" failed' CORES_H=1 VARIANT=3
	$(VARIANT_CHECK) protocol protocol_no_snoop_hold 'invariant "every copy and replica is known to the home" failed' CORES_H=1 VARIANT=4
	$(VARIANT_CHECK) protocol protocol_agents_first 'invariant "every copy and replica is known to the home" failed' CORES_H=1 VARIANT=5
	$(VARIANT_CHECK) protocol protocol_fill_on_rsp 'invariant "every copy and replica is known to the home" failed' CORES_H=1 VARIANT=6
	$(VARIANT_CHECK) protocol protocol_no_own_snoop 'invariant "one owner, and no other copy beside it" failed' CORES_H=1 VARIANT=7
	$(VARIANT_CHECK) protocol protocol_puts_ignores_replica 'invariant "every copy and replica is known to the home" failed' CORES_H=1 VARIANT=8
	$(VARIANT_CHECK) protocol protocol_putx_beside_request 'SNP_ACK_WB from a cluster that does not own the line' CORES_H=1 VARIANT=9

pipeline-variants:
	$(VARIANT_CHECK) pipeline pipeline_no_replay 'lookup misses a tag written by an older lookup' VARIANT=1
	$(VARIANT_CHECK) pipeline pipeline_no_port_stall 'invariant "no directory or tag write is lost" failed' VARIANT=2
	$(VARIANT_CHECK) pipeline pipeline_no_p2_forward 'lookup misses a directory write of an older lookup' VARIANT=3
	$(VARIANT_CHECK) pipeline pipeline_no_older_forward 'lookup misses a directory write of an older lookup' VARIANT=4
