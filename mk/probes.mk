# Directed probes of the known limits of release 1.3, outside CI. A fix of the
# first limit makes the two refill-only probes pass and this target fail, so
# their expectation in scripts/eco_probes.sh changes with the specification's
# list of known limits.

.PHONY: eco-probes

eco-probes: eco-src
	scripts/eco_probes.sh
