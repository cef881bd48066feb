/* ============================================================================
 * rsse_model.c  Bit-exact reference model of the data path
 * ============================================================================ */

#include "rsse_model.h"
#include "rsse_bias.h"

#include <math.h>
#include <string.h>

/* ============================================================================
 * Helpers
 * ========================================================================= */

/* Arithmetic shift right, rounding toward minus infinity on every host */
int64_t rsse_asr(int64_t x, int n)
{
    if (n == 0)
        return x;
    if (x >= 0)
        return x >> n;
    return -((-x - 1) >> n) - 1;
}

int32_t rsse_sat(int64_t x, int bits, long *count)
{
    int64_t high = ((int64_t)1 << (bits - 1)) - 1;
    int64_t low = -high - 1;

    if (x > high) {
        if (count)
            (*count)++;
        return (int32_t)high;
    }
    if (x < low) {
        if (count)
            (*count)++;
        return (int32_t)low;
    }
    return (int32_t)x;
}

int rsse_bitrev9(int n)
{
    int r = 0;
    int b;

    for (b = 0; b < RSSE_STAGES; b++)
        r |= ((n >> b) & 1) << (RSSE_STAGES - 1 - b);
    return r;
}

/* ============================================================================
 * Twiddle factors
 * ========================================================================= */

int32_t rsse_tc[256];
int32_t rsse_ts[256];
int rsse_bias_tables = 1;
static int twiddle_ready;

void rsse_twiddle_init(void)
{
    const double pi = 3.14159265358979323846;
    int m;

    if (twiddle_ready)
        return;
    for (m = 0; m < 256; m++) {
        rsse_tc[m] = (int32_t)lround(16384.0 * cos(2.0 * pi * m / RSSE_N));
        rsse_ts[m] = (int32_t)lround(16384.0 * sin(2.0 * pi * m / RSSE_N));
    }
    twiddle_ready = 1;
}

/* ============================================================================
 * Ingress
 * ========================================================================= */

enum { INGRESS_WAIT, INGRESS_BLOCK, INGRESS_AFTER };

void rsse_ingress_reset(rsse_ingress *ing)
{
    ing->state = INGRESS_WAIT;
    ing->count = 0;
    ing->bad = 0;
    ing->framing_events = 0;
}

int rsse_ingress_push(rsse_ingress *ing, int first, int smp_i, int smp_q)
{
    /* start or drop */
    if (ing->state != INGRESS_BLOCK) {
        if (!first) {
            if (ing->state == INGRESS_AFTER) {
                ing->framing_events++;
                ing->state = INGRESS_WAIT;
            }
            return 0;
        }
        ing->state = INGRESS_BLOCK;
        ing->count = 0;
        ing->bad = 0;
    } else if (first) {
        ing->framing_events++;
        ing->bad = 1;
    }

    /* collect */
    ing->block[ing->count].i = smp_i;
    ing->block[ing->count].q = smp_q;
    ing->count++;
    if (ing->count < RSSE_N)
        return 0;

    ing->state = ing->bad ? INGRESS_WAIT : INGRESS_AFTER;
    return 1;
}

/* ============================================================================
 * Transforms and prefilter
 * ========================================================================= */

void rsse_input_align(const rsse_cplx smp[RSSE_N], rsse_cplx x16[RSSE_N])
{
    int n;

    for (n = 0; n < RSSE_N; n++) {
        x16[n].i = smp[n].i * 16;
        x16[n].q = smp[n].q * 16;
    }
}

void rsse_fft(const rsse_cplx in[RSSE_N], rsse_cplx out[RSSE_N],
              rsse_sat_count *sat)
{
    long *count = sat ? &sat->fft : 0;
    rsse_cplx x[RSSE_N];
    int s, g, k;

    rsse_twiddle_init();
    memcpy(x, in, sizeof x);

    for (s = 0; s < RSSE_STAGES; s++) {
        int span = 256 >> s;

        for (g = 0; g < RSSE_N; g += 2 * span) {
            for (k = 0; k < span; k++) {
                rsse_cplx a = x[g + k];
                rsse_cplx b = x[g + k + span];
                int m = k << s;
                int64_t wr = rsse_tc[m];
                int64_t wi = -(int64_t)rsse_ts[m];
                int64_t dr = (int64_t)a.i - b.i;
                int64_t di = (int64_t)a.q - b.q;
                int64_t sr = ((int64_t)a.i + b.i) * 16384;
                int64_t si = ((int64_t)a.q + b.q) * 16384;
                int64_t pr = dr * wr - di * wi;
                int64_t pi = dr * wi + di * wr;

                x[g + k].i = rsse_sat(rsse_asr(sr + 16384, 15), 16, count);
                x[g + k].q = rsse_sat(rsse_asr(si + 16384, 15), 16, count);
                x[g + k + span].i = rsse_sat(rsse_asr(pr + 16384, 15), 16, count);
                x[g + k + span].q = rsse_sat(rsse_asr(pi + 16384, 15), 16, count);
            }
        }
    }

    memcpy(out, x, sizeof x);
}

void rsse_prefilter(const rsse_cplx in[RSSE_N], const rsse_cplx coef[RSSE_N],
                    int gain, rsse_cplx out[RSSE_N], rsse_sat_count *sat)
{
    long *count = sat ? &sat->prefilter : 0;
    int n;

    for (n = 0; n < RSSE_N; n++) {
        rsse_cplx c = coef[rsse_bitrev9(n)];
        int64_t forward = rsse_bias_tables ? rsse_bias[n][0] : 0;
        int64_t inverse = rsse_bias_tables ? rsse_bias[n][1] : 0;
        int64_t pr = (int64_t)in[n].i * c.i - (int64_t)in[n].q * c.q;
        int64_t pi = (int64_t)in[n].i * c.q + (int64_t)in[n].q * c.i;
        int64_t qr = 64 * pr - forward * ((int64_t)c.i - c.q);
        int64_t qi = 64 * pi - forward * ((int64_t)c.i + c.q);

        out[n].i = rsse_sat(rsse_asr(qr * ((int64_t)1 << gain) - 1024 * inverse + 32768, 16), 16, count);
        out[n].q = rsse_sat(rsse_asr(qi * ((int64_t)1 << gain) - 1024 * inverse + 32768, 16), 16, count);
    }
}

void rsse_ifft(const rsse_cplx in[RSSE_N], rsse_cplx out[RSSE_N],
               rsse_sat_count *sat)
{
    long *count = sat ? &sat->ifft : 0;
    rsse_cplx y[RSSE_N];
    int s, g, k;

    rsse_twiddle_init();
    memcpy(y, in, sizeof y);

    for (s = 0; s < RSSE_STAGES; s++) {
        int span = 1 << s;

        for (g = 0; g < RSSE_N; g += 2 * span) {
            for (k = 0; k < span; k++) {
                rsse_cplx a = y[g + k];
                rsse_cplx b = y[g + k + span];
                int m = k * (256 >> s);
                int64_t vr = rsse_tc[m];
                int64_t vi = rsse_ts[m];
                int64_t tr = (int64_t)b.i * vr - (int64_t)b.q * vi;
                int64_t ti = (int64_t)b.i * vi + (int64_t)b.q * vr;
                int64_t ar = (int64_t)a.i * 16384;
                int64_t ai = (int64_t)a.q * 16384;

                y[g + k].i = rsse_sat(rsse_asr(ar + tr + 16384, 15), 16, count);
                y[g + k].q = rsse_sat(rsse_asr(ai + ti + 16384, 15), 16, count);
                y[g + k + span].i = rsse_sat(rsse_asr(ar - tr + 16384, 15), 16, count);
                y[g + k + span].q = rsse_sat(rsse_asr(ai - ti + 16384, 15), 16, count);
            }
        }
    }

    memcpy(out, y, sizeof y);
}

/* ============================================================================
 * Coefficient words
 * ========================================================================= */

static uint64_t pack12(rsse_cplx c)
{
    return ((uint64_t)(c.q & 0xfff) << 12) | (uint64_t)(c.i & 0xfff);
}

static int32_t sext(uint64_t v, int bits)
{
    int64_t x = (int64_t)(v & (((uint64_t)1 << bits) - 1));

    if (x >> (bits - 1))
        x -= (int64_t)1 << bits;
    return (int32_t)x;
}

uint64_t rsse_coef_word(const rsse_cplx coef[RSSE_N], int a)
{
    return (pack12(coef[a + 256]) << 24) | pack12(coef[a]);
}

void rsse_coef_unpack(uint64_t word, int a, rsse_cplx coef[RSSE_N])
{
    coef[a].i = sext(word, 12);
    coef[a].q = sext(word >> 12, 12);
    coef[a + 256].i = sext(word >> 24, 12);
    coef[a + 256].q = sext(word >> 36, 12);
}

/* ============================================================================
 * Trellis sample and constellation
 * ========================================================================= */

int rsse_trellis_sample(int32_t y16, int grid, long *sat)
{
    if (grid <= 6)
        return rsse_sat((int64_t)y16 * ((int64_t)1 << (6 - grid)), 13, sat);
    return rsse_sat(rsse_asr((int64_t)y16 + 1, 1), 13, sat);
}

int rsse_levels(int qam)
{
    return 4 << qam;
}

int rsse_log_states(int states)
{
    if (states == 8)
        return 3;
    if (states == 4)
        return 2;
    return 1;
}

int rsse_subset(int symbol, int log_states)
{
    int u = (symbol >> 5) & 31;
    int v = symbol & 31;
    int s0 = (u + v) & 1;
    int s1 = u & 1;
    int s2 = ((u >> 1) + (v >> 1)) & 1;
    int sub = (s2 << 2) | (s1 << 1) | s0;

    return sub & ((1 << log_states) - 1);
}

int rsse_subset_index(int symbol, int log_states)
{
    int u = (symbol >> 5) & 31;
    int v = symbol & 31;

    if (log_states == 3)
        return ((u >> 1) << 3) | (v >> 2);
    if (log_states == 2)
        return ((u >> 1) << 4) | (v >> 1);
    return (u << 4) | (v >> 1);
}

int rsse_point(int subset, int index, int log_states)
{
    int x0 = subset & 1;
    int x1 = (subset >> 1) & 1;
    int x2 = (subset >> 2) & 1;
    int u, v;

    if (log_states == 3) {
        u = (((index >> 3) & 15) << 1) | x1;
        v = ((index & 7) << 2) | ((x2 ^ ((index >> 3) & 1)) << 1) | (x0 ^ x1);
    } else if (log_states == 2) {
        u = (((index >> 4) & 15) << 1) | x1;
        v = ((index & 15) << 1) | (x0 ^ x1);
    } else {
        u = (index >> 4) & 31;
        v = ((index & 15) << 1) | (x0 ^ ((index >> 4) & 1));
    }
    return (u << 5) | v;
}

/* ============================================================================
 * ISI cancellation and branch metrics
 * ========================================================================= */

void rsse_cancel(int yt_i, int yt_q, const rsse_record *rec,
                 const uint16_t hist[3], int *z_i, int *z_q)
{
    int m = rsse_levels(rec->qam);
    int64_t ps_i = 0;
    int64_t ps_q = 0;
    int j;

    for (j = 0; j < 3; j++) {
        int64_t li = 2 * ((hist[j] >> 5) & 31) - (m - 1);
        int64_t lq = 2 * (hist[j] & 31) - (m - 1);

        ps_i += rec->h_i[j] * li - rec->h_q[j] * lq;
        ps_q += rec->h_i[j] * lq + rec->h_q[j] * li;
    }
    *z_i = rsse_sat((int64_t)yt_i - rsse_asr(ps_i + 4, 3), 14, 0);
    *z_q = rsse_sat((int64_t)yt_q - rsse_asr(ps_q + 4, 3), 14, 0);
}

static int clamp(int x, int low, int high)
{
    if (x < low)
        return low;
    if (x > high)
        return high;
    return x;
}

/* One dimension sliced for each residue of the index modulo 4 */
void rsse_slice(int z, int m, int idx[4], int sq[4])
{
    int k_max = m / 4 - 1;
    int r;

    for (r = 0; r < 4; r++) {
        int w = z + 64 * (m - 1) - 128 * r + 256;
        int k = clamp((int)rsse_asr(w, 9), 0, k_max);
        int e;

        idx[r] = r + 4 * k;
        e = clamp(z - 64 * (2 * idx[r] - (m - 1)), -512, 511);
        sq[r] = (e * e) >> 6;
        if (sq[r] > 4095)
            sq[r] = 4095;
    }
}

void rsse_branch_metrics(int z_i, int z_q, int qam, int log_states,
                         int bm[RSSE_MAX_STATES],
                         uint16_t decision[RSSE_MAX_STATES])
{
    int m = rsse_levels(qam);
    int idx_i[4], sq_i[4];
    int idx_q[4], sq_q[4];
    int x, c;

    rsse_slice(z_i, m, idx_i, sq_i);
    rsse_slice(z_q, m, idx_q, sq_q);

    for (x = 0; x < (1 << log_states); x++)
        bm[x] = -1;

    /* lowest candidate number wins a tie */
    for (c = 0; c < 16; c++) {
        int ru = c >> 2;
        int rv = c & 3;
        int sub = rsse_subset((ru << 5) | rv, log_states);
        int metric = sq_i[ru] + sq_q[rv];

        if (bm[sub] < 0 || metric < bm[sub]) {
            bm[sub] = metric;
            decision[sub] = (uint16_t)((idx_i[ru] << 5) | idx_q[rv]);
        }
    }
}

/* ============================================================================
 * Add, compare, select
 * ========================================================================= */

void rsse_trellis_init(rsse_trellis *tr, int states, const rsse_record *rec)
{
    int l = rsse_log_states(states);
    int start = rsse_subset(rec->uw[31], l);
    int x;

    tr->states = states;
    for (x = 0; x < states; x++) {
        tr->pm[x] = (uint16_t)(x == start ? 0 : 8191);
        tr->hist[x][0] = rec->uw[31];
        tr->hist[x][1] = rec->uw[30];
        tr->hist[x][2] = rec->uw[29];
    }
}

void rsse_trellis_step(rsse_trellis *tr, const rsse_record *rec, int step,
                       int yt_i, int yt_q, uint16_t entries[RSSE_MAX_STATES])
{
    int states = tr->states;
    int l = rsse_log_states(states);
    int bm[RSSE_MAX_STATES][RSSE_MAX_STATES];
    uint16_t decision[RSSE_MAX_STATES][RSSE_MAX_STATES];
    uint16_t pm[RSSE_MAX_STATES];
    uint16_t hist[RSSE_MAX_STATES][3];
    int p, x;

    if (step == 0)
        rsse_trellis_init(tr, states, rec);

    /* per-survivor cancellation and slicing */
    for (p = 0; p < states; p++) {
        int z_i, z_q;

        rsse_cancel(yt_i, yt_q, rec, tr->hist[p], &z_i, &z_q);
        rsse_branch_metrics(z_i, z_q, rec->qam, l, bm[p], decision[p]);
    }

    /* UW forcing */
    if (step >= RSSE_DATA_LEN) {
        int forced = rsse_subset(rec->uw[step - RSSE_DATA_LEN], l);

        for (p = 0; p < states; p++)
            for (x = 0; x < states; x++)
                if (x != forced)
                    bm[p][x] = 8191;
    }

    /* modulo compare, lowest predecessor wins a tie */
    for (x = 0; x < states; x++) {
        int best = 0;
        uint16_t best_metric = (uint16_t)(tr->pm[0] + bm[0][x]);

        for (p = 1; p < states; p++) {
            uint16_t metric = (uint16_t)(tr->pm[p] + bm[p][x]);
            int16_t diff = (int16_t)(uint16_t)(metric - best_metric);

            if (diff < 0) {
                best = p;
                best_metric = metric;
            }
        }
        pm[x] = best_metric;
        hist[x][0] = decision[best][x];
        hist[x][1] = tr->hist[best][0];
        hist[x][2] = tr->hist[best][1];
        entries[x] = (uint16_t)((best << (10 - l)) |
                                rsse_subset_index(decision[best][x], l));
    }

    memcpy(tr->pm, pm, sizeof pm);
    memcpy(tr->hist, hist, sizeof hist);
}

/* ============================================================================
 * Traceback and output
 * ========================================================================= */

void rsse_traceback_chunk(uint16_t entries[RSSE_N][RSSE_MAX_STATES],
                          int states, int chunk, int from_step, int start,
                          uint16_t decision[RSSE_N])
{
    int l = rsse_log_states(states);
    int state = start;
    int k;

    for (k = from_step; k >= chunk * RSSE_CHUNK; k--) {
        int entry = entries[k][state];
        int index = entry & ((1 << (10 - l)) - 1);

        if (k < (chunk + 1) * RSSE_CHUNK)
            decision[k] = (uint16_t)rsse_point(state, index, l);
        state = entry >> (10 - l);
    }
}

void rsse_traceback(uint16_t entries[RSSE_N][RSSE_MAX_STATES],
                    int states, const rsse_record *rec,
                    uint16_t decision[RSSE_N])
{
    int end = rsse_subset(rec->uw[31], rsse_log_states(states));
    int c;

    for (c = 0; c < 14; c++)
        rsse_traceback_chunk(entries, states, c, RSSE_CHUNK * c + 63, 0, decision);
    rsse_traceback_chunk(entries, states, 15, RSSE_N - 1, end, decision);
    rsse_traceback_chunk(entries, states, 14, RSSE_N - 1, end, decision);
}

void rsse_output(const rsse_cplx y16[RSSE_N], const uint16_t decision[RSSE_N],
                 const rsse_record *rec, rsse_cplx z12[RSSE_N])
{
    int k, j;

    for (k = 0; k < RSSE_N; k++) {
        uint16_t hist[3];
        int yt_i = rsse_trellis_sample(y16[k].i, rec->grid, 0);
        int yt_q = rsse_trellis_sample(y16[k].q, rec->grid, 0);
        int z_i, z_q;

        for (j = 0; j < 3; j++) {
            int past = k - 1 - j;

            hist[j] = past >= 0 ? decision[past] : rec->uw[RSSE_UW_LEN + past];
        }
        rsse_cancel(yt_i, yt_q, rec, hist, &z_i, &z_q);
        z12[k].i = rsse_sat(z_i, 12, 0);
        z12[k].q = rsse_sat(z_q, 12, 0);
    }
}

/* ============================================================================
 * Whole block
 * ========================================================================= */

void rsse_filter_block(const rsse_cplx smp[RSSE_N], const rsse_config *cfg,
                       rsse_block_result *res, rsse_sat_count *sat)
{
    rsse_cplx x16[RSSE_N];

    rsse_input_align(smp, x16);
    rsse_fft(x16, res->fft_out, sat);
    rsse_prefilter(res->fft_out, cfg->coef, cfg->gain, res->pre_out, sat);
    rsse_ifft(res->pre_out, res->ifft_out, sat);
}

void rsse_decide_block(const rsse_record *rec, int states,
                       rsse_block_result *res, rsse_sat_count *sat)
{
    long *count = sat ? &sat->trellis_sample : 0;
    rsse_trellis tr;
    int k;

    tr.states = states;
    memset(res->entries, 0, sizeof res->entries);
    for (k = 0; k < RSSE_N; k++) {
        int yt_i = rsse_trellis_sample(res->ifft_out[k].i, rec->grid, count);
        int yt_q = rsse_trellis_sample(res->ifft_out[k].q, rec->grid, count);

        rsse_trellis_step(&tr, rec, k, yt_i, yt_q, res->entries[k]);
    }
    rsse_traceback(res->entries, states, rec, res->decision);
    rsse_output(res->ifft_out, res->decision, rec, res->z12);
}

/* ============================================================================
 * Host side: random numbers
 * ========================================================================= */

void rsse_rng_seed(rsse_rng *rng, uint64_t seed)
{
    rng->state = seed ? seed : 0x9e3779b97f4a7c15ull;
    rng->has_spare = 0;
    rng->spare = 0.0;
}

uint64_t rsse_rng_next(rsse_rng *rng)
{
    uint64_t x = rng->state;

    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    rng->state = x;
    return x * 0x2545f4914f6cdd1dull;
}

int rsse_rng_below(rsse_rng *rng, int n)
{
    return (int)((rsse_rng_next(rng) >> 11) % (uint64_t)n);
}

static double rng_uniform(rsse_rng *rng)
{
    return ((double)(rsse_rng_next(rng) >> 11) + 0.5) / 9007199254740992.0;
}

double rsse_rng_gauss(rsse_rng *rng)
{
    const double pi = 3.14159265358979323846;
    double radius, angle;

    if (rng->has_spare) {
        rng->has_spare = 0;
        return rng->spare;
    }
    radius = sqrt(-2.0 * log(rng_uniform(rng)));
    angle = 2.0 * pi * rng_uniform(rng);
    rng->spare = radius * sin(angle);
    rng->has_spare = 1;
    return radius * cos(angle);
}

/* ============================================================================
 * Host side: scenario channels
 * ========================================================================= */

const rsse_double rsse_channel_a[RSSE_CHANNEL_TAPS] = {
    { 0.183920,  0.091960 },
    { 0.919601,  0.000000 },
    { 0.275880, -0.137940 },
    { 0.091960,  0.091960 },
};

/* Clean channels: no ISI, and a minimum-phase channel whose post-cursors
 * are exact in 9 fraction bits, so both take unit coefficients */
const rsse_double rsse_channel_unit[RSSE_CHANNEL_TAPS] = {
    { 1.0,            0.0           },
    { 0.0,            0.0           },
    { 0.0,            0.0           },
    { 0.0,            0.0           },
};

const rsse_double rsse_channel_exact[RSSE_CHANNEL_TAPS] = {
    { 1.0,            0.0           },
    { 154.0 / 512.0,  51.0 / 512.0  },
    { -61.0 / 512.0,  26.0 / 512.0  },
    { 20.0 / 512.0,   -13.0 / 512.0 },
};

const rsse_double rsse_channel_b[RSSE_CHANNEL_TAPS] = {
    { 0.139494, -0.111595 },
    { 0.929961,  0.000000 },
    {-0.232490,  0.185992 },
    { 0.111595, -0.046498 },
};

/* ============================================================================
 * Host side: double-precision transform
 * ========================================================================= */

void rsse_dft(rsse_double x[RSSE_N], int sign)
{
    const double pi = 3.14159265358979323846;
    int n, span, g, k;

    for (n = 0; n < RSSE_N; n++) {
        int r = rsse_bitrev9(n);

        if (r > n) {
            rsse_double t = x[n];
            x[n] = x[r];
            x[r] = t;
        }
    }

    for (span = 1; span < RSSE_N; span *= 2) {
        for (g = 0; g < RSSE_N; g += 2 * span) {
            for (k = 0; k < span; k++) {
                double angle = sign * pi * k / span;
                double wr = cos(angle);
                double wi = sin(angle);
                rsse_double a = x[g + k];
                rsse_double b = x[g + k + span];
                double tr = b.re * wr - b.im * wi;
                double ti = b.re * wi + b.im * wr;

                x[g + k].re = a.re + tr;
                x[g + k].im = a.im + ti;
                x[g + k + span].re = a.re - tr;
                x[g + k + span].im = a.im - ti;
            }
        }
    }
}

/* ============================================================================
 * Host side: target response and coefficients
 * ========================================================================= */

void rsse_channel_response(const rsse_double *h, int taps, rsse_double out[RSSE_N])
{
    int n;

    for (n = 0; n < RSSE_N; n++) {
        out[n].re = n < taps ? h[n].re : 0.0;
        out[n].im = n < taps ? h[n].im : 0.0;
    }
    rsse_dft(out, -1);
}

static rsse_double cmul(rsse_double a, rsse_double b)
{
    rsse_double r;

    r.re = a.re * b.re - a.im * b.im;
    r.im = a.re * b.im + a.im * b.re;
    return r;
}

static rsse_double cdiv(rsse_double a, rsse_double b)
{
    double mag = b.re * b.re + b.im * b.im;
    rsse_double r;

    r.re = (a.re * b.re + a.im * b.im) / mag;
    r.im = (a.im * b.re - a.re * b.im) / mag;
    return r;
}

/* Roots of h[0] z^n + h[1] z^(n-1) + ... + h[n] by Durand-Kerner */
static void polynomial_roots(const rsse_double *h, int taps, rsse_double *root)
{
    int n = taps - 1;
    int iteration, i, j;

    for (i = 0; i < n; i++) {
        root[i].re = 0.9 * cos(0.4 + 2.0 * 3.14159265358979323846 * i / n);
        root[i].im = 0.9 * sin(0.4 + 2.0 * 3.14159265358979323846 * i / n);
    }

    for (iteration = 0; iteration < 500; iteration++) {
        for (i = 0; i < n; i++) {
            rsse_double value = h[0];
            rsse_double denominator = h[0];

            for (j = 1; j <= n; j++) {
                value = cmul(value, root[i]);
                value.re += h[j].re;
                value.im += h[j].im;
            }
            for (j = 0; j < n; j++) {
                if (j != i) {
                    rsse_double d;

                    d.re = root[i].re - root[j].re;
                    d.im = root[i].im - root[j].im;
                    denominator = cmul(denominator, d);
                }
            }
            value = cdiv(value, denominator);
            root[i].re -= value.re;
            root[i].im -= value.im;
        }
    }
}

void rsse_minimum_phase(const rsse_double *h, int taps, rsse_double target[4])
{
    rsse_double root[RSSE_MAX_TAPS];
    rsse_double poly[RSSE_MAX_TAPS];
    int n = taps - 1;
    int i, j;

    polynomial_roots(h, taps, root);

    /* zeros outside the unit circle move to their conjugate reciprocal */
    for (i = 0; i < n; i++) {
        double mag = root[i].re * root[i].re + root[i].im * root[i].im;

        if (mag > 1.0) {
            root[i].re = root[i].re / mag;
            root[i].im = root[i].im / mag;
        }
    }

    /* expand prod (1 - r z^-1) */
    poly[0].re = 1.0;
    poly[0].im = 0.0;
    for (j = 1; j < taps; j++) {
        poly[j].re = 0.0;
        poly[j].im = 0.0;
    }
    for (i = 0; i < n; i++) {
        for (j = i + 1; j >= 1; j--) {
            rsse_double t = cmul(poly[j - 1], root[i]);

            poly[j].re -= t.re;
            poly[j].im -= t.im;
        }
    }

    for (j = 0; j < 4; j++) {
        target[j].re = j < taps ? poly[j].re : 0.0;
        target[j].im = j < taps ? poly[j].im : 0.0;
    }
}

void rsse_quantize_taps(const rsse_double target[4], rsse_record *rec)
{
    int j;

    for (j = 0; j < 3; j++) {
        rec->h_i[j] = rsse_sat(lround(512.0 * target[j + 1].re), 10, 0);
        rec->h_q[j] = rsse_sat(lround(512.0 * target[j + 1].im), 10, 0);
    }
}

int rsse_coefficients(const rsse_double *h, int taps, const rsse_record *rec,
                      double scale, rsse_cplx coef[RSSE_N])
{
    rsse_double channel[RSSE_N];
    rsse_double target[RSSE_N];
    long saturated = 0;
    int k;

    rsse_channel_response(h, taps, channel);
    for (k = 0; k < RSSE_N; k++) {
        target[k].re = k == 0 ? 1.0 : 0.0;
        target[k].im = 0.0;
    }
    for (k = 0; k < 3; k++) {
        target[k + 1].re = rec->h_i[k] / 512.0;
        target[k + 1].im = rec->h_q[k] / 512.0;
    }
    rsse_dft(target, -1);

    for (k = 0; k < RSSE_N; k++) {
        rsse_double c = cdiv(target[k], channel[k]);

        coef[k].i = rsse_sat(lround(1024.0 * scale * c.re), 12, &saturated);
        coef[k].q = rsse_sat(lround(1024.0 * scale * c.im), 12, &saturated);
    }
    return (int)saturated;
}
