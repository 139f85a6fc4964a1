# Continuous integration: front-end sign-off checks, flow to global placement, early sign-off

CI_OUT := build/ci

.PHONY: ci
ci:
	@mkdir -p $(CI_OUT)
	@bash tests/ci_steps.sh
