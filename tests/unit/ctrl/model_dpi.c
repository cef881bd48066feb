/* ============================================================================
 * model_dpi.c  Reference model calls for the control unit testbenches
 * ============================================================================ */

#include <stdint.h>

#include "rsse_model.h"

/* The simulator builds this file as C++ and calls the functions as C */
#ifdef __cplusplus
extern "C" {
#endif

/* One block in stream order against the 256 coefficient words of a bank */
void model_prefilter(const int *in_i, const int *in_q, const long long *words,
                     int gain, int *out_i, int *out_q)
{
    rsse_cplx in[RSSE_N];
    rsse_cplx coef[RSSE_N];
    rsse_cplx out[RSSE_N];
    int n;

    for (n = 0; n < RSSE_N; n++) {
        in[n].i = in_i[n];
        in[n].q = in_q[n];
    }
    for (n = 0; n < RSSE_N / 2; n++)
        rsse_coef_unpack((uint64_t)words[n], n, coef);
    rsse_prefilter(in, coef, gain, out, 0);
    for (n = 0; n < RSSE_N; n++) {
        out_i[n] = out[n].i;
        out_q[n] = out[n].q;
    }
}

int model_trellis_sample(int y16, int grid)
{
    return rsse_trellis_sample(y16, grid, 0);
}

int model_subset(int symbol)
{
    return rsse_subset(symbol, 3);
}

int model_bitrev9(int n)
{
    return rsse_bitrev9(n);
}

#ifdef __cplusplus
}
#endif
