// ===========================================================================
// selftest.h : bus model checks on good and bad activity
// ===========================================================================
#ifndef TOP_SELFTEST_H
#define TOP_SELFTEST_H

namespace bench {

// Each check must stay quiet on clean activity and fail on its fault.
int run_selftest();

}  // namespace bench

#endif
