#!/usr/bin/env bash
# Stand-in for the sign-off command in tests/signoff_outcome, for the proof step only (the real
# run_equiv_1v1 calls it): prints a proof's items and a verdict line, and exits with
# OUTCOME_EQUIV_STATUS (default 0). OUTCOME_EQUIV=fail prints a failed proof. Any other call is an
# error, so the test can never start a real sign-off run.
case " $* " in
  *" signoff/chimaera_ecc_1v1_equiv.toml --only equiv "*) ;;
  *) echo "signoff_stand_in.sh: unexpected call: signoff $*" >&2; exit 99 ;;
esac
if [ "${OUTCOME_EQUIV:-pass}" = fail ]; then
  echo "FAIL  equiv        5 of 6 items passed, 80 s"
  echo "        u_counter: 64 registers differ"
  echo "SIGNOFF FAIL chimaera_ecc_1v1_equiv (not signed off): 0 passed; failed: equiv"
  exit "${OUTCOME_EQUIV_STATUS:-1}"
fi
echo "PASS  equiv        6 of 6 items passed, 78 s"
echo "        note: compared only with scan_en = 0"
echo "SIGNOFF PARTIAL chimaera_ecc_1v1_equiv: 1 passed; --only left out the other checks"
exit "${OUTCOME_EQUIV_STATUS:-0}"
