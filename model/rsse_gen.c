/* ============================================================================
 * rsse_gen.c  Test case generator and model self-check
 * ============================================================================ */

#include "rsse_model.h"

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

/* ============================================================================
 * Case definitions
 * ========================================================================= */

#define FLUSH_BLOCKS   3
#define MAX_TX_BLOCKS  40
#define TRUNCATED_LEN  100

typedef struct {
    int      qam;
    int      channel;
    uint64_t uw_seed;
    int      gain;
    double   snr_db;
} scenario;

typedef struct {
    const char *name;
    int         decided;
    int         commit_block;
    int         truncated_block;
    int         lost_first_block;
    scenario    cfg0;
    scenario    cfg1;
    uint64_t    seed;
    int         pattern;
    int         sent;
} case_def;

/* Received samples that a case overwrites after the channel */
#define PATTERN_NONE    0
#define PATTERN_STRESS  1
#define PATTERN_INIT    2
#define PATTERN_CLAMP   3

static const case_def cases[] = {
    /* name        decided commit cut lost  cfg0                     cfg1                     seed  pattern        sent */
    { "basic",     6,      -1,    -1, -1,  { 3, 0, 11, 4, 40.0 },  { 3, 0, 11, 4, 40.0 },  101,  PATTERN_NONE,  0 },
    { "workload",  24,     -1,    -1, -1,  { 3, 0, 11, 4, 40.0 },  { 3, 0, 11, 4, 40.0 },  102,  PATTERN_NONE,  0 },
    { "commit",    8,      4,     -1, -1,  { 3, 0, 11, 4, 40.0 },  { 2, 1, 12, 4, 40.0 },  103,  PATTERN_NONE,  0 },
    { "framing",   6,      -1,    2,  6,   { 3, 0, 11, 4, 40.0 },  { 3, 0, 11, 4, 40.0 },  104,  PATTERN_NONE,  0 },
    { "qam16",     4,      -1,    -1, -1,  { 0, 0, 13, 4, 17.0 },  { 0, 0, 13, 4, 17.0 },  105,  PATTERN_NONE,  0 },
    { "qam64",     4,      -1,    -1, -1,  { 1, 1, 14, 4, 30.0 },  { 1, 1, 14, 4, 30.0 },  106,  PATTERN_NONE,  0 },
    { "grid7",     4,      -1,    -1, -1,  { 0, 1, 15, 5, 22.0 },  { 0, 1, 15, 5, 22.0 },  107,  PATTERN_NONE,  0 },
    { "noisy",     16,     -1,    -1, -1,  { 3, 0, 16, 4, 28.0 },  { 3, 0, 16, 4, 28.0 },  108,  PATTERN_NONE,  0 },
    { "stress",    4,      -1,    -1, -1,  { 3, 1, 17, 4, 40.0 },  { 3, 1, 17, 4, 40.0 },  109,  PATTERN_STRESS, 0 },
    { "init",      8,      -1,    -1, -1,  { 3, 0, 18, 4, 40.0 },  { 3, 0, 18, 4, 40.0 },  110,  PATTERN_INIT,   0 },
    { "clamp",     4,      -1,    -1, -1,  { 3, 0, 57, 4, 40.0 },  { 3, 0, 57, 4, 40.0 },  113,  PATTERN_CLAMP,  0 },
    { "clean1024", 8,      -1,    -1, -1,  { 3, 2, 19, 4, 200.0 }, { 3, 2, 19, 4, 200.0 }, 112,  PATTERN_NONE,  1 },
    { "clean1024m", 8,      -1,    -1, -1,  { 3, 3, 20, 4, 200.0 }, { 3, 3, 20, 4, 200.0 }, 113,  PATTERN_NONE,  1 },
    { "clean256",  6,      -1,    -1, -1,  { 2, 3, 21, 4, 200.0 }, { 2, 3, 21, 4, 200.0 }, 114,  PATTERN_NONE,  1 },
    { "clean64",   6,      -1,    -1, -1,  { 1, 2, 22, 4, 200.0 }, { 1, 2, 22, 4, 200.0 }, 115,  PATTERN_NONE,  1 },
    { "clean16",   6,      -1,    -1, -1,  { 0, 3, 23, 4, 200.0 }, { 0, 3, 23, 4, 200.0 }, 116,  PATTERN_NONE,  1 },
};

#define CASE_COUNT ((int)(sizeof cases / sizeof cases[0]))

static int find_case(const char *name)
{
    int c;

    for (c = 0; c < CASE_COUNT; c++)
        if (!strcmp(cases[c].name, name))
            return c;
    return -1;
}

/* ============================================================================
 * Configuration from a scenario
 * ========================================================================= */

/* The host holds the input near 295 LSB rms per part, so the input grid step
 * doubles for every step down in QAM order. */
static int input_step(int qam)
{
    return 1 << (7 - qam);
}

static const rsse_double *channel_taps(int channel)
{
    static const rsse_double *const table[] = {
        rsse_channel_a, rsse_channel_b, rsse_channel_unit, rsse_channel_exact,
    };

    return table[channel];
}

/* Grid step of the prefiltered 16-bit sample with unit coefficient scale */
static int prefiltered_step(const scenario *sc)
{
    return (16 * input_step(sc->qam)) >> (9 - sc->gain);
}

static int grid_exponent(const scenario *sc)
{
    int step = prefiltered_step(sc);
    int exponent = 0;

    while (exponent < 7 && (1 << (exponent + 1)) <= step)
        exponent++;
    return exponent;
}

static int trellis_step(const scenario *sc)
{
    int exponent = grid_exponent(sc);

    if (exponent <= 6)
        return prefiltered_step(sc) << (6 - exponent);
    return prefiltered_step(sc) >> 1;
}

static int build_config(const scenario *sc, rsse_config *cfg)
{
    rsse_double target[4];
    rsse_rng rng;
    int m = rsse_levels(sc->qam);
    int n;

    memset(cfg, 0, sizeof *cfg);
    rsse_minimum_phase(channel_taps(sc->channel), RSSE_CHANNEL_TAPS, target);
    rsse_quantize_taps(target, &cfg->rec);
    cfg->rec.qam = sc->qam;
    cfg->rec.grid = grid_exponent(sc);
    cfg->gain = sc->gain;

    rsse_rng_seed(&rng, sc->uw_seed);
    for (n = 0; n < RSSE_UW_LEN; n++)
        cfg->rec.uw[n] = (uint16_t)((rsse_rng_below(&rng, m) << 5) | rsse_rng_below(&rng, m));

    return rsse_coefficients(channel_taps(sc->channel), RSSE_CHANNEL_TAPS,
                             &cfg->rec, 1.0, cfg->coef);
}

/* ============================================================================
 * Transmitted and received stream
 * ========================================================================= */

typedef struct {
    int      cfg;
    int      length;
    int      first;
    uint16_t symbol[RSSE_N];
} tx_block;

typedef struct {
    int       tx_count;
    tx_block  tx[MAX_TX_BLOCKS];
    long      samples;
    int      *first;
    rsse_cplx *smp;
    int      *block_of;
} stream;

static rsse_double level(uint16_t symbol, int m)
{
    rsse_double l;

    l.re = 2 * ((symbol >> 5) & 31) - (m - 1);
    l.im = 2 * (symbol & 31) - (m - 1);
    return l;
}

/* Overwrites parts of blocks 1 to 3 so that the saturations of every unit are
 * reached. Block 1 holds opposite corners 256 samples apart, which saturate
 * the first forward stage high and low at the twiddle of pi / 4. Block 2
 * holds two full-scale spikes, which saturate the trellis sample. Block 3 is
 * two tones of opposite sign, whose bins saturate the prefilter. */
static void set_sample(stream *st, int block, int n, int i, int q)
{
    long t = RSSE_UW_LEN + (long)block * RSSE_N + n;

    st->smp[t].i = i;
    st->smp[t].q = q;
}

static void apply_stress(stream *st)
{
    const double pi = 3.14159265358979323846;
    int n;

    set_sample(st, 1, 64, 2047, 2047);
    set_sample(st, 1, 320, -2048, -2048);
    set_sample(st, 1, 65, -2048, -2048);
    set_sample(st, 1, 321, 2047, 2047);

    set_sample(st, 2, 100, 2047, -2048);
    set_sample(st, 2, 300, -2048, 2047);

    for (n = 0; n < RSSE_N; n++) {
        double a = 2.0 * pi * 37.0 * n / RSSE_N;
        double b = 2.0 * pi * 200.0 * n / RSSE_N;

        set_sample(st, 3, n, (int)lround(700.0 * (cos(a) - cos(b))),
                   (int)lround(700.0 * (sin(a) - sin(b))));
    }
}

/* ============================================================================
 * Step-0 search
 * ========================================================================= */

/* In a two-state trellis each state picks, in each dimension, the nearer of
 * residues r and r ^ 2 before it compares its two classes. A target names the
 * square of an upper residue (2 or 3) that block b must depend on at step 0. */
typedef struct {
    int state;
    int dim;
    int residue;
    int bit;
} init_target;

static const init_target init_targets[] = {
    /* state  dim (0 I, 1 Q)  residue  bit */
    { 0,      1,              3,       7 },
    { 1,      1,              3,       7 },
    { 0,      1,              2,       7 },
    { 1,      1,              2,       7 },
    { 0,      0,              3,       7 },
    { 1,      0,              3,       7 },
    { 0,      0,              2,       7 },
    { 1,      0,              2,       7 },
};

#define INIT_TARGETS ((int)(sizeof init_targets / sizeof init_targets[0]))
#define INIT_DRAWS   20000
#define INIT_SPREAD  48

/* Step-0 metric and decision of the target state with the target bit of its
 * square cleared wherever that square is the one selected */
static void init_metric_without_bit(int z_i, int z_q, int qam, const init_target *tg,
                                    int *metric, uint16_t *decision)
{
    int m = rsse_levels(qam);
    int idx[2][4];
    int sq[2][4];
    int r = tg->residue;
    int c;

    rsse_slice(z_i, m, idx[0], sq[0]);
    rsse_slice(z_q, m, idx[1], sq[1]);
    if (sq[tg->dim][r] < sq[tg->dim][r ^ 2])
        sq[tg->dim][r] &= ~(1 << tg->bit);

    *metric = -1;
    for (c = 0; c < 16; c++) {
        int ru = c >> 2;
        int rv = c & 3;
        int d = sq[0][ru] + sq[1][rv];

        if (rsse_subset((ru << 5) | rv, 1) != tg->state)
            continue;
        if (*metric < 0 || d < *metric) {
            *metric = d;
            *decision = (uint16_t)((idx[0][ru] << 5) | idx[1][rv]);
        }
    }
}

/* Two-state decisions of a filtered block with the target fault at step 0 */
static void decide_with_fault(const rsse_record *rec, const init_target *tg,
                              rsse_block_result *res)
{
    int start = rsse_subset(rec->uw[31], 1);
    rsse_trellis tr;
    int k;

    tr.states = 2;
    memset(res->entries, 0, sizeof res->entries);
    for (k = 0; k < RSSE_N; k++) {
        int yt_i = rsse_trellis_sample(res->ifft_out[k].i, rec->grid, 0);
        int yt_q = rsse_trellis_sample(res->ifft_out[k].q, rec->grid, 0);

        rsse_trellis_step(&tr, rec, k, yt_i, yt_q, res->entries[k]);
        if (k == 0) {
            uint16_t uw_hist[3];
            uint16_t decision = 0;
            int z_i, z_q, metric;

            uw_hist[0] = rec->uw[31];
            uw_hist[1] = rec->uw[30];
            uw_hist[2] = rec->uw[29];
            rsse_cancel(yt_i, yt_q, rec, uw_hist, &z_i, &z_q);
            init_metric_without_bit(z_i, z_q, rec->qam, tg, &metric, &decision);
            tr.pm[tg->state] = (uint16_t)metric;
            tr.hist[tg->state][0] = decision;
            res->entries[0][tg->state] = (uint16_t)((start << 9) | rsse_subset_index(decision, 1));
        }
    }
    rsse_traceback(res->entries, 2, rec, res->decision);
    rsse_output(res->ifft_out, res->decision, rec, res->z12);
}

static int same_decisions(const rsse_block_result *a, const rsse_block_result *b)
{
    int k;

    for (k = 0; k < RSSE_N; k++)
        if (a->decision[k] != b->decision[k] || a->z12[k].i != b->z12[k].i ||
            a->z12[k].q != b->z12[k].q)
            return 0;
    return 1;
}

/* Redraws samples 0 and 1 of each decided block of a plain stream, within
 * one and a half input levels of the received value, until the block's
 * two-state decisions change with its target fault. The search runs for two
 * states whatever the case is written for, so the stream is the same in
 * every folder. */
static void apply_init_search(stream *st, const rsse_config *cfg, uint64_t seed)
{
    static rsse_block_result clean;
    static rsse_block_result faulty;
    int b;

    for (b = 0; b < INIT_TARGETS; b++) {
        long t0 = RSSE_UW_LEN + (long)b * RSSE_N;
        rsse_cplx received[2];
        rsse_rng rng;
        int draw, n;

        rsse_rng_seed(&rng, seed * 1000 + (uint64_t)b);
        for (n = 0; n < 2; n++)
            received[n] = st->smp[t0 + n];

        for (draw = 1; draw <= INIT_DRAWS; draw++) {
            for (n = 0; n < 2; n++) {
                int d_i = rsse_rng_below(&rng, 2 * INIT_SPREAD + 1) - INIT_SPREAD;
                int d_q = rsse_rng_below(&rng, 2 * INIT_SPREAD + 1) - INIT_SPREAD;

                st->smp[t0 + n].i = rsse_sat(received[n].i + d_i, 12, 0);
                st->smp[t0 + n].q = rsse_sat(received[n].q + d_q, 12, 0);
            }
            rsse_filter_block(&st->smp[t0], cfg, &clean, 0);
            faulty = clean;
            rsse_decide_block(&cfg->rec, 2, &clean, 0);
            decide_with_fault(&cfg->rec, &init_targets[b], &faulty);
            if (!same_decisions(&clean, &faulty))
                break;
        }
        if (draw > INIT_DRAWS) {
            fprintf(stderr, "rsse_gen: init: no draw in %d makes block %d depend on its target\n",
                    INIT_DRAWS, b);
            exit(1);
        }
        fprintf(stderr, "rsse_gen: init: block %d found after %d draws\n", b, draw);
    }
}

/* ============================================================================
 * Slicer clamp search
 * ========================================================================= */

/* A cancelled sample exactly 512 below the lowest point of a residue, whose
 * fine part z[5:0] is then zero, is the only one that squares to 4096 in the
 * slicer and is caught by its clamp to 4095. A target names the predecessor,
 * dimension and residue of one two-state slicer, and the block and the first
 * step at which the search tries to put such a sample on it. Predecessor -1
 * names the start slicers, which serve step 0 alone. */
typedef struct {
    int block;
    int step;
    int state;
    int dim;
    int residue;
} clamp_target;

static const clamp_target clamp_targets[] = {
    /* block  step  state  dim (0 I, 1 Q)  residue */
    { 0,      40,   0,     0,              0 },
    { 0,      150,  0,     0,              1 },
    { 0,      260,  0,     0,              2 },
    { 0,      370,  0,     0,              3 },
    { 0,      0,    -1,    0,              0 },
    { 0,      0,    -1,    1,              3 },
    { 1,      40,   0,     1,              0 },
    { 1,      150,  0,     1,              1 },
    { 1,      260,  0,     1,              2 },
    { 1,      370,  0,     1,              3 },
    { 1,      0,    -1,    0,              1 },
    { 1,      0,    -1,    1,              1 },
    { 2,      40,   1,     0,              0 },
    { 2,      150,  1,     0,              1 },
    { 2,      260,  1,     0,              2 },
    { 2,      370,  1,     0,              3 },
    { 2,      0,    -1,    0,              2 },
    { 2,      0,    -1,    1,              2 },
    { 3,      40,   1,     1,              0 },
    { 3,      150,  1,     1,              1 },
    { 3,      260,  1,     1,              2 },
    { 3,      370,  1,     1,              3 },
    { 3,      0,    -1,    0,              3 },
    { 3,      0,    -1,    1,              0 },
};

#define CLAMP_TARGETS ((int)(sizeof clamp_targets / sizeof clamp_targets[0]))
#define CLAMP_WINDOW  60
#define CLAMP_PULSE   48
#define CLAMP_SPREAD  3
#define CLAMP_DRAWS   3000

static int clamp_step_found[CLAMP_TARGETS];

static int clamp_value(int qam, int residue)
{
    return 64 * (2 * residue - (rsse_levels(qam) - 1)) - 512;
}

/* Cancelled sample of every step, predecessor and dimension */
typedef struct {
    int z[RSSE_N][RSSE_MAX_STATES][2];
} clamp_trace;

/* Branch metrics as in the model, with the square of the target residue
 * taken as 0 where the target slicer meets its clamp value */
static void clamp_metrics(int z_i, int z_q, int qam, int log_states, int faulty,
                          const clamp_target *tg, int bm[RSSE_MAX_STATES],
                          uint16_t decision[RSSE_MAX_STATES])
{
    int m = rsse_levels(qam);
    int idx[2][4];
    int sq[2][4];
    int z[2];
    int x, c;

    z[0] = z_i;
    z[1] = z_q;
    rsse_slice(z_i, m, idx[0], sq[0]);
    rsse_slice(z_q, m, idx[1], sq[1]);
    if (faulty && z[tg->dim] == clamp_value(qam, tg->residue))
        sq[tg->dim][tg->residue] = 0;

    for (x = 0; x < (1 << log_states); x++)
        bm[x] = -1;
    for (c = 0; c < 16; c++) {
        int ru = c >> 2;
        int rv = c & 3;
        int sub = rsse_subset((ru << 5) | rv, log_states);
        int metric = sq[0][ru] + sq[1][rv];

        if (bm[sub] < 0 || metric < bm[sub]) {
            bm[sub] = metric;
            decision[sub] = (uint16_t)((idx[0][ru] << 5) | idx[1][rv]);
        }
    }
}

/* One trellis step as in the model. Step 0 takes its metrics from the
 * start slicers in the hardware, so a fault of a predecessor's slicer acts
 * from step 1 and one of a start slicer at step 0 alone. */
static void clamp_step(rsse_trellis *tr, const rsse_record *rec, int step, int yt_i, int yt_q,
                       const clamp_target *tg, uint16_t entries[RSSE_MAX_STATES],
                       int z[RSSE_MAX_STATES][2])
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

    for (p = 0; p < states; p++) {
        int faulty = tg && (tg->state < 0 ? step == 0 : step > 0 && p == tg->state);

        rsse_cancel(yt_i, yt_q, rec, tr->hist[p], &z[p][0], &z[p][1]);
        clamp_metrics(z[p][0], z[p][1], rec->qam, l, faulty, tg, bm[p], decision[p]);
    }

    if (step >= RSSE_DATA_LEN) {
        int forced = rsse_subset(rec->uw[step - RSSE_DATA_LEN], l);

        for (p = 0; p < states; p++)
            for (x = 0; x < states; x++)
                if (x != forced)
                    bm[p][x] = 8191;
    }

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
        entries[x] = (uint16_t)((best << (10 - l)) | rsse_subset_index(decision[best][x], l));
    }

    memcpy(tr->pm, pm, sizeof pm);
    memcpy(tr->hist, hist, sizeof hist);
}

/* Two-state decisions of a filtered block, with the fault of `tg` or none */
static void clamp_decide(const rsse_record *rec, const clamp_target *tg,
                         rsse_block_result *res, clamp_trace *trace)
{
    rsse_trellis tr;
    int k;

    tr.states = 2;
    memset(res->entries, 0, sizeof res->entries);
    for (k = 0; k < RSSE_N; k++) {
        int yt_i = rsse_trellis_sample(res->ifft_out[k].i, rec->grid, 0);
        int yt_q = rsse_trellis_sample(res->ifft_out[k].q, rec->grid, 0);

        clamp_step(&tr, rec, k, yt_i, yt_q, tg, res->entries[k], trace->z[k]);
    }
    rsse_traceback(res->entries, 2, rec, res->decision);
    rsse_output(res->ifft_out, res->decision, rec, res->z12);
}

/* Adds amount (input LSB) times shape[n] to received sample t + n */
static void add_shaped(stream *st, long t, const rsse_double *shape, int length,
                       rsse_double amount)
{
    int n;

    for (n = 0; n < length; n++) {
        double re = shape[n].re * amount.re - shape[n].im * amount.im;
        double im = shape[n].re * amount.im + shape[n].im * amount.re;

        st->smp[t + n].i = rsse_sat(st->smp[t + n].i + lround(re), 12, 0);
        st->smp[t + n].q = rsse_sat(st->smp[t + n].q + lround(im), 12, 0);
    }
}

static rsse_double dim_amount(int dim, double value)
{
    rsse_double a;

    a.re = dim == 0 ? value : 0.0;
    a.im = dim == 0 ? 0.0 : value;
    return a;
}

/* Every target of the block found so far meets its clamp value, and each
 * one's fault alone changes the block's decisions */
static int clamp_block_ok(const rsse_config *cfg, const rsse_block_result *filtered,
                          int first, int last, int step_last)
{
    static rsse_block_result clean;
    static rsse_block_result faulty;
    static clamp_trace trace;
    static clamp_trace faulty_trace;
    int j;

    clean = *filtered;
    clamp_decide(&cfg->rec, 0, &clean, &trace);
    for (j = first; j <= last; j++) {
        const clamp_target *tg = &clamp_targets[j];
        int step = j == last ? step_last : clamp_step_found[j];

        if (trace.z[step][tg->state < 0 ? 0 : tg->state][tg->dim] !=
            clamp_value(cfg->rec.qam, tg->residue))
            return 0;
    }
    for (j = first; j <= last; j++) {
        faulty = *filtered;
        clamp_decide(&cfg->rec, &clamp_targets[j], &faulty, &faulty_trace);
        if (same_decisions(&clean, &faulty))
            return 0;
    }
    return 1;
}

/* For each target in turn, a step of its window whose target predecessor can
 * reach the clamp value on the trellis grid is taken. The transmitted level
 * of that step is moved to the lowest point by a pulse of the channel's
 * shape, and the equalized sample alone is then pushed to the clamp value by
 * a pulse that the channel and the inverse of the target response shape.
 * Small changes of the received samples of that step and the next then make
 * the value exact while the earlier targets of the block still hold. For
 * residue 0 every residue is clamped, and the fault changes only the states
 * whose best point lies in another residue, so the level is moved to the
 * lowest point of residue 1 instead. */
static void apply_clamp_search(stream *st, const rsse_config *cfg, const scenario *sc,
                               uint64_t seed)
{
    static rsse_block_result res;
    static clamp_trace trace;
    static rsse_cplx saved[RSSE_N];
    rsse_cplx coarse[2];
    const rsse_double *h = channel_taps(sc->channel);
    const rsse_record *rec = &cfg->rec;
    int m = rsse_levels(rec->qam);
    int unit = rec->grid <= 6 ? 1 << (6 - rec->grid) : 1;
    int in_step = input_step(sc->qam);
    rsse_double inverse[CLAMP_PULSE];
    rsse_double pulse[CLAMP_PULSE];
    rsse_rng rng;
    int first = 0;
    int j, n, i;

    /* Pulse shape: the channel after the inverse of the target response */
    for (n = 0; n < CLAMP_PULSE; n++) {
        inverse[n].re = n == 0 ? 1.0 : 0.0;
        inverse[n].im = 0.0;
        for (i = 1; i <= 3 && i <= n; i++) {
            double tr = rec->h_i[i - 1] / 512.0;
            double ti = rec->h_q[i - 1] / 512.0;

            inverse[n].re -= tr * inverse[n - i].re - ti * inverse[n - i].im;
            inverse[n].im -= tr * inverse[n - i].im + ti * inverse[n - i].re;
        }
    }
    for (n = 0; n < CLAMP_PULSE; n++) {
        pulse[n].re = 0.0;
        pulse[n].im = 0.0;
        for (i = 0; i < RSSE_CHANNEL_TAPS && i <= n; i++) {
            pulse[n].re += h[i].re * inverse[n - i].re - h[i].im * inverse[n - i].im;
            pulse[n].im += h[i].re * inverse[n - i].im + h[i].im * inverse[n - i].re;
        }
    }

    rsse_rng_seed(&rng, seed);
    for (j = 0; j < CLAMP_TARGETS; j++) {
        const clamp_target *tg = &clamp_targets[j];
        long t0 = RSSE_UW_LEN + (long)tg->block * RSSE_N;
        int target = clamp_value(rec->qam, tg->residue);
        int p = tg->state < 0 ? 0 : tg->state;
        int window = tg->state < 0 ? 1 : CLAMP_WINDOW;
        int found = 0;
        int k;

        if (j > 0 && clamp_targets[j - 1].block != tg->block)
            first = j;
        memcpy(saved, &st->smp[t0], sizeof saved);

        for (k = tg->step; k < tg->step + window && !found; k++) {
            const tx_block *tb = &st->tx[tg->block];
            rsse_double level_now = level(tb->symbol[k], m);
            double lowest = -(m - 1) + (tg->residue == 0 ? 2 : 0);
            double move = lowest - (tg->dim == 0 ? level_now.re : level_now.im);
            int z, iter, draw;

            memcpy(&st->smp[t0], saved, sizeof saved);
            rsse_filter_block(&st->smp[t0], cfg, &res, 0);
            clamp_decide(rec, 0, &res, &trace);
            z = trace.z[k][p][tg->dim];
            if (((z % unit) + unit) % unit != 0)
                continue;

            /* coarse placement */
            add_shaped(st, t0 + k, h, RSSE_CHANNEL_TAPS, dim_amount(tg->dim, move * in_step));
            for (iter = 0; iter < 6; iter++) {
                rsse_filter_block(&st->smp[t0], cfg, &res, 0);
                clamp_decide(rec, 0, &res, &trace);
                z = trace.z[k][p][tg->dim];
                if (abs(target - z) < 16)
                    break;
                add_shaped(st, t0 + k, pulse, CLAMP_PULSE,
                           dim_amount(tg->dim, (target - z) / 64.0 * in_step));
            }
            if (abs(target - z) >= 16)
                continue;

            /* exact value */
            memcpy(coarse, &st->smp[t0 + k], sizeof coarse);
            for (draw = 0; draw <= CLAMP_DRAWS && !found; draw++) {
                for (n = 0; n < 2; n++) {
                    int d_i = draw ? rsse_rng_below(&rng, 2 * CLAMP_SPREAD + 1) - CLAMP_SPREAD : 0;
                    int d_q = draw ? rsse_rng_below(&rng, 2 * CLAMP_SPREAD + 1) - CLAMP_SPREAD : 0;

                    st->smp[t0 + k + n].i = rsse_sat(coarse[n].i + d_i, 12, 0);
                    st->smp[t0 + k + n].q = rsse_sat(coarse[n].q + d_q, 12, 0);
                }
                rsse_filter_block(&st->smp[t0], cfg, &res, 0);
                found = clamp_block_ok(cfg, &res, first, j, k);
            }
            if (found)
                clamp_step_found[j] = k;
        }
        if (!found) {
            fprintf(stderr, "rsse_gen: clamp: no step from %d reaches target %d\n", tg->step, j);
            exit(1);
        }
        fprintf(stderr, "rsse_gen: clamp: target %d at block %d step %d\n", j, tg->block,
                clamp_step_found[j]);
    }

    /* The copied trellis must decide as the model's own */
    for (j = 0; j < CLAMP_TARGETS; j++) {
        static rsse_block_result own;
        const clamp_target *tg = &clamp_targets[j];
        long t0 = RSSE_UW_LEN + (long)tg->block * RSSE_N;

        rsse_filter_block(&st->smp[t0], cfg, &res, 0);
        own = res;
        rsse_decide_block(rec, 2, &own, 0);
        clamp_decide(rec, 0, &res, &trace);
        if (!same_decisions(&own, &res) || memcmp(own.entries, res.entries, sizeof own.entries) ||
            trace.z[clamp_step_found[j]][tg->state < 0 ? 0 : tg->state][tg->dim] !=
            clamp_value(rec->qam, tg->residue)) {
            fprintf(stderr, "rsse_gen: clamp: target %d does not hold in the final stream\n", j);
            exit(1);
        }
    }
}

static void build_stream(const case_def *cd, const rsse_config cfg[2],
                         const scenario *sc[2], stream *st)
{
    int dropped = (cd->truncated_block >= 0 ? 2 : 0) + (cd->lost_first_block >= 0 ? 1 : 0);
    rsse_double *x;
    rsse_rng rng;
    long t;
    int b, n, j;

    /* blocks */
    rsse_rng_seed(&rng, cd->seed);
    st->tx_count = cd->decided + dropped + FLUSH_BLOCKS;
    if (st->tx_count > MAX_TX_BLOCKS) {
        fprintf(stderr, "rsse_gen: %s: too many blocks\n", cd->name);
        exit(1);
    }
    for (b = 0; b < st->tx_count; b++) {
        tx_block *tb = &st->tx[b];
        int c = cd->commit_block >= 0 && b >= cd->commit_block ? 1 : 0;
        int m = rsse_levels(cfg[c].rec.qam);

        tb->cfg = c;
        tb->length = b == cd->truncated_block ? TRUNCATED_LEN : RSSE_N;
        tb->first = b != cd->lost_first_block;
        for (n = 0; n < RSSE_DATA_LEN; n++)
            tb->symbol[n] = (uint16_t)((rsse_rng_below(&rng, m) << 5) | rsse_rng_below(&rng, m));
        for (n = 0; n < RSSE_UW_LEN; n++)
            tb->symbol[RSSE_DATA_LEN + n] = cfg[c].rec.uw[n];
    }

    st->samples = RSSE_UW_LEN;
    for (b = 0; b < st->tx_count; b++)
        st->samples += st->tx[b].length;
    st->first = calloc((size_t)st->samples, sizeof *st->first);
    st->smp = calloc((size_t)st->samples, sizeof *st->smp);
    st->block_of = calloc((size_t)st->samples, sizeof *st->block_of);
    x = calloc((size_t)st->samples, sizeof *x);
    if (!st->first || !st->smp || !st->block_of || !x) {
        fprintf(stderr, "rsse_gen: out of memory\n");
        exit(1);
    }

    /* transmitted levels, leading UW first */
    t = 0;
    for (n = 0; n < RSSE_UW_LEN; n++) {
        rsse_double l = level(cfg[0].rec.uw[n], rsse_levels(cfg[0].rec.qam));

        x[t].re = l.re * input_step(sc[0]->qam);
        x[t].im = l.im * input_step(sc[0]->qam);
        st->block_of[t] = -1;
        t++;
    }
    for (b = 0; b < st->tx_count; b++) {
        const tx_block *tb = &st->tx[b];
        const scenario *s = sc[tb->cfg];

        for (n = 0; n < tb->length; n++) {
            rsse_double l = level(tb->symbol[n], rsse_levels(s->qam));

            x[t].re = l.re * input_step(s->qam);
            x[t].im = l.im * input_step(s->qam);
            st->first[t] = n == 0 && tb->first;
            st->block_of[t] = b;
            t++;
        }
    }

    /* channel of the receiving block, noise, 12-bit samples */
    for (t = 0; t < st->samples; t++) {
        int c = st->block_of[t] < 0 ? 0 : st->tx[st->block_of[t]].cfg;
        const scenario *s = sc[c];
        const rsse_double *h = channel_taps(s->channel);
        int m = rsse_levels(s->qam);
        double es = 2.0 * (m * m - 1) / 3.0;
        double sigma = input_step(s->qam) * sqrt(es / 2.0 / pow(10.0, s->snr_db / 10.0));
        double re = 0.0;
        double im = 0.0;

        for (j = 0; j < RSSE_CHANNEL_TAPS && j <= t; j++) {
            re += h[j].re * x[t - j].re - h[j].im * x[t - j].im;
            im += h[j].re * x[t - j].im + h[j].im * x[t - j].re;
        }
        re += sigma * rsse_rng_gauss(&rng);
        im += sigma * rsse_rng_gauss(&rng);
        st->smp[t].i = rsse_sat(lround(re), 12, 0);
        st->smp[t].q = rsse_sat(lround(im), 12, 0);
    }
    free(x);

    if (cd->pattern == PATTERN_STRESS)
        apply_stress(st);
    if (cd->pattern == PATTERN_INIT)
        apply_init_search(st, &cfg[0], cd->seed);
    if (cd->pattern == PATTERN_CLAMP)
        apply_clamp_search(st, &cfg[0], sc[0], cd->seed);
}

/* ============================================================================
 * Hex files
 * ========================================================================= */

static FILE *open_file(const char *dir, const char *name)
{
    char path[1024];
    FILE *f;

    snprintf(path, sizeof path, "%s/%s", dir, name);
    f = fopen(path, "w");
    if (!f) {
        fprintf(stderr, "rsse_gen: cannot write %s\n", path);
        exit(1);
    }
    return f;
}

static void close_file(FILE *f)
{
    if (ferror(f) || fclose(f)) {
        fprintf(stderr, "rsse_gen: write failed\n");
        exit(1);
    }
}

static uint32_t uw_word(const rsse_record *rec, int w)
{
    uint32_t word = 0;
    int bit;

    for (bit = 0; bit < 32; bit++) {
        int b = 32 * w + bit;

        word |= (uint32_t)((rec->uw[b / 10] >> (b % 10)) & 1) << bit;
    }
    return word;
}

static void write_config(const char *dir, int index, const rsse_config *cfg)
{
    char name[64];
    FILE *f;
    int j, a;

    snprintf(name, sizeof name, "cfg%d_regs.hex", index);
    f = open_file(dir, name);
    fprintf(f, "%08x\n", (unsigned)(cfg->rec.qam | (cfg->rec.grid << 4) | (cfg->gain << 8)));
    for (j = 0; j < 3; j++)
        fprintf(f, "%08x\n", (unsigned)((cfg->rec.h_i[j] & 0x3ff) | ((cfg->rec.h_q[j] & 0x3ff) << 16)));
    for (j = 0; j < 10; j++)
        fprintf(f, "%08x\n", (unsigned)uw_word(&cfg->rec, j));
    close_file(f);

    snprintf(name, sizeof name, "cfg%d_coef.hex", index);
    f = open_file(dir, name);
    for (a = 0; a < 256; a++)
        fprintf(f, "%016llx\n", (unsigned long long)rsse_coef_word(cfg->coef, a));
    close_file(f);
}

static void write_stream_dump(FILE *f, const rsse_cplx v[RSSE_N])
{
    int n;

    for (n = 0; n < RSSE_N; n++)
        fprintf(f, "%04x%04x\n", (unsigned)(v[n].q & 0xffff), (unsigned)(v[n].i & 0xffff));
}

/* Entry of state x in bits 10x+9:10x, most significant digit first */
static void write_entries(FILE *f, const uint16_t entry[RSSE_MAX_STATES], int states)
{
    int digits = (10 * states + 3) / 4;
    int d;

    for (d = digits - 1; d >= 0; d--) {
        int nibble = 0;
        int bit;

        for (bit = 0; bit < 4; bit++) {
            int b = 4 * d + bit;

            if (b < 10 * states)
                nibble |= ((entry[b / 10] >> (b % 10)) & 1) << bit;
        }
        fprintf(f, "%x", nibble);
    }
    fprintf(f, "\n");
}

/* ============================================================================
 * One case
 * ========================================================================= */

typedef struct {
    long errors;
    long decisions;
    long framing_events;
    int  emitted;
    int  decided;
    int  bad;
    rsse_sat_count sat;
} case_result;

static void generate_case(const case_def *cd, int states, const char *dir,
                          int dumps, case_result *cr)
{
    static rsse_config cfg[2];
    static stream st;
    static rsse_block_result res;
    const scenario *sc[2];
    rsse_ingress ing;
    FILE *samples, *expect, *info, *sent = 0;
    FILE *fft_out = 0, *pre_out = 0, *ifft_out = 0, *entries = 0;
    int flush_start, total_emitted, emitted, c;
    long t, dropped_blocks;

    memset(cr, 0, sizeof *cr);
    sc[0] = &cd->cfg0;
    sc[1] = cd->commit_block >= 0 ? &cd->cfg1 : &cd->cfg0;
    for (c = 0; c < 2; c++) {
        if (build_config(sc[c], &cfg[c]) != 0) {
            fprintf(stderr, "rsse_gen: %s: coefficients saturate\n", cd->name);
            exit(1);
        }
    }
    build_stream(cd, cfg, sc, &st);

    /* samples */
    samples = open_file(dir, "samples.hex");
    for (t = 0; t < st.samples; t++)
        fprintf(samples, "%07x\n", (unsigned)((st.first[t] << 24) |
                                              ((st.smp[t].i & 0xfff) << 12) |
                                              (st.smp[t].q & 0xfff)));
    close_file(samples);

    /* blocks that the ingress emits */
    total_emitted = 0;
    rsse_ingress_reset(&ing);
    for (t = 0; t < st.samples; t++)
        total_emitted += rsse_ingress_push(&ing, st.first[t], st.smp[t].i, st.smp[t].q);
    flush_start = total_emitted - FLUSH_BLOCKS;

    if (dumps) {
        fft_out = open_file(dir, "fft_out.hex");
        pre_out = open_file(dir, "pre_out.hex");
        ifft_out = open_file(dir, "ifft_out.hex");
        entries = open_file(dir, "tb_entries.hex");
    }
    expect = open_file(dir, "expect.hex");
    if (cd->sent)
        sent = open_file(dir, "sent.hex");

    /* model chain */
    emitted = 0;
    rsse_ingress_reset(&ing);
    for (t = 0; t < st.samples; t++) {
        const rsse_config *active;
        int tx, k;

        if (!rsse_ingress_push(&ing, st.first[t], st.smp[t].i, st.smp[t].q))
            continue;
        active = cd->commit_block >= 0 && emitted >= cd->commit_block ? &cfg[1] : &cfg[0];
        rsse_filter_block(ing.block, active, &res, &cr->sat);
        if (dumps) {
            write_stream_dump(fft_out, res.fft_out);
            write_stream_dump(pre_out, res.pre_out);
            write_stream_dump(ifft_out, res.ifft_out);
        }
        tx = st.block_of[t - RSSE_N + 1];
        if (ing.bad) {
            cr->bad++;
        } else if (emitted < flush_start) {
            rsse_decide_block(&active->rec, states, &res, &cr->sat);
            for (k = 0; k < RSSE_N; k++) {
                fprintf(expect, "%09llx\n",
                        (unsigned long long)(((uint64_t)res.decision[k] << 24) |
                                             ((uint64_t)(res.z12[k].i & 0xfff) << 12) |
                                             (uint64_t)(res.z12[k].q & 0xfff)));
                cr->errors += res.decision[k] != st.tx[tx].symbol[k];
                if (sent)
                    fprintf(sent, "%03x\n", st.tx[tx].symbol[k]);
            }
            cr->decisions += RSSE_N;
            if (dumps)
                for (k = 0; k < RSSE_N; k++)
                    write_entries(entries, res.entries[k], states);
            cr->decided++;
        }
        emitted++;
    }
    cr->emitted = emitted;
    cr->framing_events = ing.framing_events;
    close_file(expect);
    if (sent)
        close_file(sent);
    if (dumps) {
        close_file(fft_out);
        close_file(pre_out);
        close_file(ifft_out);
        close_file(entries);
    }

    /* header words */
    dropped_blocks = st.tx_count - FLUSH_BLOCKS - cr->decided;
    info = open_file(dir, "case.hex");
    fprintf(info, "%08lx\n", st.samples);
    fprintf(info, "%08x\n", (unsigned)cr->decided);
    fprintf(info, "%08x\n", cd->commit_block >= 0 ? (unsigned)cd->commit_block : 0xffffffffu);
    fprintf(info, "%08lx\n", dropped_blocks);
    fprintf(info, "%08x\n", FLUSH_BLOCKS);
    fprintf(info, "%08x\n", (unsigned)states);
    fprintf(info, "%08lx\n", cr->errors);
    close_file(info);

    write_config(dir, 0, &cfg[0]);
    write_config(dir, 1, &cfg[1]);

    free(st.first);
    free(st.smp);
    free(st.block_of);
}

/* ============================================================================
 * Self-check
 * ========================================================================= */

static int clamp(int x, int low, int high)
{
    return x < low ? low : x > high ? high : x;
}

static int check(const char *what, int pass, const char *detail)
{
    printf("%s  %-40s %s\n", pass ? "PASS" : "FAIL", what, detail);
    return pass ? 0 : 1;
}

static void exact_dft(const rsse_cplx *in, int bit_reversed_in, int sign,
                      rsse_double out[RSSE_N])
{
    const double pi = 3.14159265358979323846;
    int k, n;

    for (k = 0; k < RSSE_N; k++) {
        double re = 0.0;
        double im = 0.0;

        for (n = 0; n < RSSE_N; n++) {
            int bin = bit_reversed_in ? rsse_bitrev9(n) : n;
            double angle = sign * 2.0 * pi * (double)bin * k / RSSE_N;

            re += in[n].i * cos(angle) - in[n].q * sin(angle);
            im += in[n].i * sin(angle) + in[n].q * cos(angle);
        }
        out[k].re = re / RSSE_N;
        out[k].im = im / RSSE_N;
    }
}

static int check_transforms(rsse_rng *rng)
{
    char detail[128];
    double fft_error = 0.0;
    double ifft_error = 0.0;
    int failed = 0;
    int b, n;

    for (b = 0; b < 8; b++) {
        rsse_cplx x[RSSE_N], y[RSSE_N];
        rsse_double exact[RSSE_N];

        for (n = 0; n < RSSE_N; n++) {
            x[n].i = 16 * (rsse_rng_below(rng, 2881) - 1440);
            x[n].q = 16 * (rsse_rng_below(rng, 2881) - 1440);
        }
        rsse_fft(x, y, 0);
        exact_dft(x, 0, -1, exact);
        for (n = 0; n < RSSE_N; n++) {
            int bin = rsse_bitrev9(n);

            fft_error = fmax(fft_error, fabs(y[n].i - exact[bin].re));
            fft_error = fmax(fft_error, fabs(y[n].q - exact[bin].im));
        }

        for (n = 0; n < RSSE_N; n++) {
            x[n].i = 16 * (rsse_rng_below(rng, 2001) - 1000);
            x[n].q = 16 * (rsse_rng_below(rng, 2001) - 1000);
        }
        rsse_ifft(x, y, 0);
        exact_dft(x, 1, 1, exact);
        for (n = 0; n < RSSE_N; n++) {
            ifft_error = fmax(ifft_error, fabs(y[n].i - exact[n].re));
            ifft_error = fmax(ifft_error, fabs(y[n].q - exact[n].im));
        }
    }

    snprintf(detail, sizeof detail, "max error %.2f LSB (limit 3)", fft_error);
    failed += check("forward transform against DFT / 512", fft_error <= 3.0, detail);
    snprintf(detail, sizeof detail, "max error %.2f LSB (limit 3)", ifft_error);
    failed += check("inverse transform against IDFT / 512", ifft_error <= 3.0, detail);
    return failed;
}

/* Small cases worked by hand from the formulas, one per rounding constant */
static int check_known_answers(void)
{
    char detail[160];
    rsse_cplx x[RSSE_N], y[RSSE_N], coef[RSSE_N];
    rsse_record rec;
    uint16_t hist[3];
    int wrong = 0;
    int z_i, z_q, n;

    /* a unit impulse rounds up to one in every bin and sample */
    memset(x, 0, sizeof x);
    x[0].i = 1;
    rsse_fft(x, y, 0);
    for (n = 0; n < RSSE_N; n++)
        wrong += y[n].i != 1 || y[n].q != 0;
    rsse_ifft(x, y, 0);
    for (n = 0; n < RSSE_N; n++)
        wrong += y[n].i != 1 || y[n].q != 0;

    /* prefilter rounding, bias tables and saturation: at position 0 the
     * tables hold 80 and 544, so Y = ((64 * 3 - 80) * 512 - 557056 + 32768)
     * >>> 16 = -8 and ((64 * -5 - 80) * 512 - 557056 + 32768) >>> 16 = -12;
     * at position 1 (16 and 448) the Q part is
     * (-16 * 2047 * 512 - 458752 + 32768) >>> 16 = -263 */
    memset(coef, 0, sizeof coef);
    coef[0].i = 1;
    coef[rsse_bitrev9(1)].i = 2047;
    x[0].i = 3;
    x[0].q = -5;
    x[1].i = 32767;
    x[1].q = 0;
    rsse_prefilter(x, coef, 9, y, 0);
    wrong += y[0].i != -8 || y[0].q != -12 || y[1].i != 32767 || y[1].q != -263;

    /* trellis sample scaling and rounding */
    wrong += rsse_trellis_sample(3, 7, 0) != 2 || rsse_trellis_sample(-3, 7, 0) != -1;
    wrong += rsse_trellis_sample(5000, 6, 0) != 4095 || rsse_trellis_sample(-5000, 6, 0) != -4096;
    wrong += rsse_trellis_sample(-3, 3, 0) != -24 || rsse_trellis_sample(600, 3, 0) != 4095;

    /* cancellation rounding: Ps = 4 + 4j gives z = -1 - 1j */
    memset(&rec, 0, sizeof rec);
    rec.qam = 0;
    rec.h_i[0] = 4;
    hist[0] = (2 << 5) | 2;
    hist[1] = 0;
    hist[2] = 0;
    rsse_cancel(0, 0, &rec, hist, &z_i, &z_q);
    wrong += z_i != -1 || z_q != -1;

    /* branch metric tie: candidates 0 and 10 of subset 0 are equally far */
    {
        int bm[RSSE_MAX_STATES];
        uint16_t decision[RSSE_MAX_STATES];

        rsse_branch_metrics(-64, -64, 0, 3, bm, decision);
        wrong += bm[0] != 512 || decision[0] != 0;
    }

    /* initial metrics, compare tie and UW forcing */
    {
        rsse_trellis tr;
        uint16_t entries[RSSE_MAX_STATES];
        int start, forced, least, s;

        for (n = 0; n < RSSE_UW_LEN; n++)
            rec.uw[n] = (uint16_t)(((n * 7) % 4) << 5 | ((n * 3) % 4));
        rec.h_i[0] = 0;
        rsse_trellis_init(&tr, 8, &rec);
        start = rsse_subset(rec.uw[31], 3);
        for (s = 0; s < 8; s++)
            wrong += tr.pm[s] != (s == start ? 0 : 8191);

        for (s = 0; s < 8; s++)
            tr.pm[s] = 100;
        rsse_trellis_step(&tr, &rec, 5, 0, 0, entries);
        for (s = 0; s < 8; s++)
            wrong += (entries[s] >> 7) != 0;

        least = tr.pm[0];
        for (s = 1; s < 8; s++)
            least = tr.pm[s] < least ? tr.pm[s] : least;
        rsse_trellis_step(&tr, &rec, RSSE_DATA_LEN + 3, 0, 0, entries);
        forced = rsse_subset(rec.uw[3], 3);
        for (s = 0; s < 8; s++)
            wrong += (tr.pm[s] == least + 8191) == (s == forced);

        /* predecessor 0 must win although its sum is the larger unsigned value */
        tr.pm[0] = 65535 - 8191;
        for (s = 1; s < 8; s++)
            tr.pm[s] = 65535 - 8190;
        rsse_trellis_step(&tr, &rec, RSSE_DATA_LEN + 4, 0, 0, entries);
        forced = rsse_subset(rec.uw[4], 3);
        for (s = 0; s < 8; s++)
            wrong += s != forced && ((entries[s] >> 7) != 0 || tr.pm[s] != 65535);
    }

    snprintf(detail, sizeof detail, "%d wrong values", wrong);
    return check("known answers of the rounding and tie rules", wrong == 0, detail);
}

/* Unit prefilter: the output is the input scaled by 2^(G-9). The limits are
 * in output LSB. The forward transform's rounding noise, about 0.4 LSB rms,
 * reaches the output scaled by 2^G / 22.6. Its round-half-up bias would add
 * some 2^(G-1) at sample 0 without the prefilter's bias tables. */
static int check_round_trip(rsse_rng *rng, int gain, int amplitude)
{
    char what[64], detail[192];
    rsse_config cfg;
    rsse_block_result res;
    rsse_sat_count sat;
    double scale = 16.0 * ldexp(1.0, gain - 9);
    double rms_limit = ldexp(1.0, gain - 5) + 1.0;
    double peak_limit = ldexp(1.0, gain - 3) + 4.0;
    double power = 0.0;
    double worst = 0.0;
    double edge = 0.0;
    long values = 0;
    int b, n;

    memset(&cfg, 0, sizeof cfg);
    memset(&sat, 0, sizeof sat);
    for (n = 0; n < RSSE_N; n++)
        cfg.coef[n].i = 1024;
    cfg.gain = gain;

    for (b = 0; b < 8; b++) {
        rsse_cplx smp[RSSE_N];

        for (n = 0; n < RSSE_N; n++) {
            smp[n].i = rsse_rng_below(rng, 2 * amplitude + 1) - amplitude;
            smp[n].q = rsse_rng_below(rng, 2 * amplitude + 1) - amplitude;
        }
        rsse_filter_block(smp, &cfg, &res, &sat);
        for (n = 0; n < RSSE_N; n++) {
            double e_i = res.ifft_out[n].i - scale * smp[n].i;
            double e_q = res.ifft_out[n].q - scale * smp[n].q;

            power += e_i * e_i + e_q * e_q;
            values += 2;
            worst = fmax(worst, fmax(fabs(e_i), fabs(e_q)));
            if (n == 0)
                edge = fmax(edge, fmax(fabs(e_i), fabs(e_q)));
        }
    }

    snprintf(what, sizeof what, "round trip C = 1.0, G = %d, input +-%d", gain, amplitude);
    snprintf(detail, sizeof detail,
             "rms %.2f, peak %.1f (at sample 0 %.1f) output LSB, %ld saturations "
             "(limits %.0f, %.0f, 0)",
             sqrt(power / values), worst, edge, sat.fft + sat.prefilter + sat.ifft,
             rms_limit, peak_limit);
    return check(what, sqrt(power / values) <= rms_limit && worst <= peak_limit &&
                       sat.fft + sat.prefilter + sat.ifft == 0, detail);
}

/* Early first 100 samples into the third block, sixth block without a first */
static int check_ingress(void)
{
    static const int length[7] = { 512, 512, 100, 512, 512, 512, 512 };
    static const int first[7] = { 1, 1, 1, 1, 1, 0, 1 };
    char detail[128];
    rsse_ingress ing;
    int emitted = 0;
    int bad = 0;
    int starts[8];
    int b, n, t;

    rsse_ingress_reset(&ing);
    t = 0;
    for (n = 0; n < RSSE_UW_LEN; n++, t++)
        rsse_ingress_push(&ing, 0, t, 0);
    for (b = 0; b < 7; b++) {
        for (n = 0; n < length[b]; n++, t++) {
            if (rsse_ingress_push(&ing, n == 0 && first[b], t & 2047, b) && emitted < 8) {
                starts[emitted] = ing.block[0].q * 1000 + ing.block[RSSE_N - 1].q;
                bad += ing.bad;
                emitted++;
            }
        }
    }

    snprintf(detail, sizeof detail, "%d blocks, %d bad, %ld framing events (expected 5, 1, 2)",
             emitted, bad, ing.framing_events);
    return check("ingress framing", emitted == 5 && bad == 1 && ing.framing_events == 2 &&
                 starts[0] == 0 && starts[1] == 1001 && starts[2] == 2003 &&
                 starts[3] == 4004 && starts[4] == 6006, detail);
}

/* Every branch metric is the least metric over all points of its subset */
static int check_branch_metrics(rsse_rng *rng)
{
    char detail[128];
    long tried = 0;
    long wrong = 0;
    int qam, l, trial;

    for (qam = 0; qam < 4; qam++) {
        int m = rsse_levels(qam);

        for (l = 1; l <= 3; l++) {
            for (trial = 0; trial < 2000; trial++) {
                int span = 64 * m + 400;
                int z_i = rsse_rng_below(rng, 2 * span + 1) - span;
                int z_q = rsse_rng_below(rng, 2 * span + 1) - span;
                int best[RSSE_MAX_STATES];
                int bm[RSSE_MAX_STATES];
                uint16_t decision[RSSE_MAX_STATES];
                int u, v, x;

                rsse_branch_metrics(z_i, z_q, qam, l, bm, decision);
                for (x = 0; x < (1 << l); x++)
                    best[x] = 1 << 30;
                for (u = 0; u < m; u++) {
                    for (v = 0; v < m; v++) {
                        int e_i = clamp(z_i - 64 * (2 * u - (m - 1)), -512, 511);
                        int e_q = clamp(z_q - 64 * (2 * v - (m - 1)), -512, 511);
                        int d = (e_i * e_i >> 6 > 4095 ? 4095 : e_i * e_i >> 6) +
                                (e_q * e_q >> 6 > 4095 ? 4095 : e_q * e_q >> 6);
                        int sub = rsse_subset((u << 5) | v, l);

                        if (d < best[sub])
                            best[sub] = d;
                    }
                }
                for (x = 0; x < (1 << l); x++) {
                    tried++;
                    wrong += bm[x] != best[x] || rsse_subset(decision[x], l) != x ||
                             (decision[x] >> 5) >= m || (decision[x] & 31) >= m;
                }
            }
        }
    }

    snprintf(detail, sizeof detail, "%ld of %ld metrics differ", wrong, tried);
    return check("branch metrics against exhaustive search", wrong == 0, detail);
}

/* Trellis samples built from the taps, so every survivor can cancel exactly */
static int check_trellis(rsse_rng *rng, int states)
{
    static rsse_block_result res;
    char what[64], detail[128];
    rsse_double target[4];
    rsse_record rec;
    long errors = 0;
    long off = 0;
    int qam, b, k, j;

    memset(&rec, 0, sizeof rec);
    rsse_minimum_phase(rsse_channel_a, RSSE_CHANNEL_TAPS, target);
    rsse_quantize_taps(target, &rec);

    for (qam = 0; qam < 4; qam++) {
        int m = rsse_levels(qam);

        rec.qam = qam;
        rec.grid = 6;
        for (k = 0; k < RSSE_UW_LEN; k++)
            rec.uw[k] = (uint16_t)((rsse_rng_below(rng, m) << 5) | rsse_rng_below(rng, m));

        for (b = 0; b < 4; b++) {
            uint16_t symbol[RSSE_N];

            for (k = 0; k < RSSE_DATA_LEN; k++)
                symbol[k] = (uint16_t)((rsse_rng_below(rng, m) << 5) | rsse_rng_below(rng, m));
            for (k = 0; k < RSSE_UW_LEN; k++)
                symbol[RSSE_DATA_LEN + k] = rec.uw[k];

            for (k = 0; k < RSSE_N; k++) {
                int64_t ps_i = 0;
                int64_t ps_q = 0;
                int li = 2 * (symbol[k] >> 5) - (m - 1);
                int lq = 2 * (symbol[k] & 31) - (m - 1);

                for (j = 0; j < 3; j++) {
                    uint16_t past = symbol[(k - 1 - j + RSSE_N) % RSSE_N];
                    int pi = 2 * (past >> 5) - (m - 1);
                    int pq = 2 * (past & 31) - (m - 1);

                    ps_i += rec.h_i[j] * pi - rec.h_q[j] * pq;
                    ps_q += rec.h_i[j] * pq + rec.h_q[j] * pi;
                }
                res.ifft_out[k].i = rsse_sat(64 * li + rsse_asr(ps_i + 4, 3), 13, 0);
                res.ifft_out[k].q = rsse_sat(64 * lq + rsse_asr(ps_q + 4, 3), 13, 0);
            }

            rsse_decide_block(&rec, states, &res, 0);
            for (k = 0; k < RSSE_N; k++) {
                int li = 2 * (symbol[k] >> 5) - (m - 1);
                int lq = 2 * (symbol[k] & 31) - (m - 1);

                errors += res.decision[k] != symbol[k];
                off += abs(res.z12[k].i - 64 * li) > 32 || abs(res.z12[k].q - 64 * lq) > 32;
            }
        }
    }

    snprintf(what, sizeof what, "trellis noise-free, STATES = %d", states);
    snprintf(detail, sizeof detail,
             "%ld symbol errors, %ld outputs off the grid, in 16 blocks of 16- to 1024-QAM",
             errors, off);
    return check(what, errors == 0 && off == 0, detail);
}

/* Whole chain at 16-QAM, the one order whose grid the nominal gain reaches */
static int check_chain(int states)
{
    static rsse_block_result res;
    case_def cd = cases[find_case("qam16")];
    char what[64], detail[128];
    rsse_config cfg[2];
    const scenario *sc[2];
    rsse_ingress ing;
    stream st;
    long errors = 0;
    long decisions = 0;
    long t;
    int k;

    cd.cfg0.snr_db = 200.0;
    cd.cfg1.snr_db = 200.0;
    sc[0] = &cd.cfg0;
    sc[1] = &cd.cfg0;
    build_config(sc[0], &cfg[0]);
    cfg[1] = cfg[0];
    build_stream(&cd, cfg, sc, &st);

    rsse_ingress_reset(&ing);
    for (t = 0; t < st.samples; t++) {
        int tx;

        if (!rsse_ingress_push(&ing, st.first[t], st.smp[t].i, st.smp[t].q))
            continue;
        tx = st.block_of[t - RSSE_N + 1];
        rsse_filter_block(ing.block, &cfg[0], &res, 0);
        rsse_decide_block(&cfg[0].rec, states, &res, 0);
        for (k = 0; k < RSSE_N; k++)
            errors += res.decision[k] != st.tx[tx].symbol[k];
        decisions += RSSE_N;
    }
    free(st.first);
    free(st.smp);
    free(st.block_of);

    snprintf(what, sizeof what, "chain noise-free 16-QAM, STATES = %d", states);
    snprintf(detail, sizeof detail, "%ld symbol errors in %ld decisions", errors, decisions);
    return check(what, errors == 0 && decisions > 0, detail);
}

/* Clean channel at the nominal settings: unit coefficients, and taps that are
 * zero or the post-cursors of a minimum-phase channel exact in 9 fraction
 * bits, so the prefilter passes the channel as the target response. */
static int check_clean(rsse_rng *rng, int states)
{
    static const int taps[2][6] = {
        { 0, 0, 0, 0, 0, 0 },
        { 154, 51, -61, 26, 20, -13 },
    };
    static rsse_config cfg;
    static rsse_block_result res;
    char what[64], detail[160];
    long errors = 0;
    long first = 0;
    long decisions = 0;
    int qam, t, gain, b, k, j;

    memset(&cfg, 0, sizeof cfg);
    for (k = 0; k < RSSE_N; k++)
        cfg.coef[k].i = 1024;

    for (qam = 0; qam < 4; qam++) {
        int m = rsse_levels(qam);
        int step = input_step(qam);

        for (t = 0; t < 2; t++) {
            for (gain = 3; gain <= 4; gain++) {
                cfg.gain = gain;
                cfg.rec.qam = qam;
                cfg.rec.grid = gain + 2 - qam;
                for (j = 0; j < 3; j++) {
                    cfg.rec.h_i[j] = taps[t][2 * j];
                    cfg.rec.h_q[j] = taps[t][2 * j + 1];
                }
                for (k = 0; k < RSSE_UW_LEN; k++)
                    cfg.rec.uw[k] = (uint16_t)((rsse_rng_below(rng, m) << 5) | rsse_rng_below(rng, m));

                for (b = 0; b < 12; b++) {
                    uint16_t symbol[RSSE_N];
                    rsse_cplx smp[RSSE_N];

                    for (k = 0; k < RSSE_DATA_LEN; k++)
                        symbol[k] = (uint16_t)((rsse_rng_below(rng, m) << 5) | rsse_rng_below(rng, m));
                    for (k = 0; k < RSSE_UW_LEN; k++)
                        symbol[RSSE_DATA_LEN + k] = cfg.rec.uw[k];

                    /* the UW ahead of the block makes the channel circular */
                    for (k = 0; k < RSSE_N; k++) {
                        int64_t s_i = 512 * (2 * (symbol[k] >> 5) - (m - 1));
                        int64_t s_q = 512 * (2 * (symbol[k] & 31) - (m - 1));

                        for (j = 0; j < 3; j++) {
                            uint16_t past = symbol[(k - 1 - j + RSSE_N) % RSSE_N];
                            int p_i = 2 * (past >> 5) - (m - 1);
                            int p_q = 2 * (past & 31) - (m - 1);

                            s_i += cfg.rec.h_i[j] * p_i - cfg.rec.h_q[j] * p_q;
                            s_q += cfg.rec.h_i[j] * p_q + cfg.rec.h_q[j] * p_i;
                        }
                        smp[k].i = (int32_t)rsse_asr(step * s_i + 256, 9);
                        smp[k].q = (int32_t)rsse_asr(step * s_q + 256, 9);
                    }

                    rsse_filter_block(smp, &cfg, &res, 0);
                    rsse_decide_block(&cfg.rec, states, &res, 0);
                    for (k = 0; k < RSSE_DATA_LEN; k++) {
                        errors += res.decision[k] != symbol[k];
                        first += k == 0 && res.decision[k] != symbol[k];
                    }
                    decisions += RSSE_DATA_LEN;
                }
            }
        }
    }

    snprintf(what, sizeof what, "clean channel, unit coefficients, STATES = %d", states);
    snprintf(detail, sizeof detail,
             "%ld symbol errors (%ld at symbol 0) in %ld data decisions, 16- to 1024-QAM, G = 3 and 4",
             errors, first, decisions);
    return check(what, errors == 0 && decisions > 0, detail);
}

static int self_check(int flip_twiddle)
{
    rsse_rng rng;
    int failed = 0;
    int states;

    rsse_twiddle_init();
    if (flip_twiddle >= 0) {
        rsse_ts[flip_twiddle] = -rsse_ts[flip_twiddle];
        printf("twiddle TS[%d] negated on purpose\n", flip_twiddle);
    }
    rsse_rng_seed(&rng, 1);

    failed += check_ingress();
    failed += check_known_answers();
    failed += check_transforms(&rng);
    failed += check_round_trip(&rng, 9, 20);
    failed += check_round_trip(&rng, 4, 700);
    failed += check_branch_metrics(&rng);
    for (states = 2; states <= 8; states *= 2)
        failed += check_trellis(&rng, states);
    for (states = 2; states <= 8; states *= 2)
        failed += check_chain(states);
    for (states = 2; states <= 8; states *= 2)
        failed += check_clean(&rng, states);

    printf("%d passed, %d failed\n", 16 - failed, failed);
    return failed ? 1 : 0;
}

/* REVISION against the value that the RTL wires, given in hex */
static int revision_check(const char *rtl_value)
{
    char *end = 0;
    unsigned long value = strtoul(rtl_value, &end, 16);
    char detail[96];

    if (!*rtl_value || *end) {
        snprintf(detail, sizeof detail, "RTL value '%s' is not a hex number", rtl_value);
        return check("REVISION of the model and the RTL", 0, detail);
    }
    snprintf(detail, sizeof detail, "model 0x%08lX, RTL 0x%08lX", (unsigned long)RSSE_REVISION, value);
    return check("REVISION of the model and the RTL", value == RSSE_REVISION, detail);
}

/* ============================================================================
 * Main
 * ========================================================================= */

static void usage(void)
{
    fprintf(stderr,
            "usage: rsse_gen --case NAME --states 2|4|8 --out DIR [--dumps]\n"
            "       rsse_gen --self-check [--flip-twiddle M] [--no-bias-tables]\n"
            "       rsse_gen --revision HEX\n"
            "cases:");
    {
        int c;

        for (c = 0; c < CASE_COUNT; c++)
            fprintf(stderr, " %s", cases[c].name);
    }
    fprintf(stderr, "\n");
    exit(2);
}

int main(int argc, char **argv)
{
    const char *name = 0;
    const char *dir = 0;
    int states = 0;
    int dumps = 0;
    int self = 0;
    int flip = -1;
    const char *revision = 0;
    case_result cr;
    int a, c;

    for (a = 1; a < argc; a++) {
        if (!strcmp(argv[a], "--dumps"))
            dumps = 1;
        else if (!strcmp(argv[a], "--self-check"))
            self = 1;
        else if (!strcmp(argv[a], "--no-bias-tables"))
            rsse_bias_tables = 0;
        else if (a + 1 >= argc)
            usage();
        else if (!strcmp(argv[a], "--case"))
            name = argv[++a];
        else if (!strcmp(argv[a], "--states"))
            states = atoi(argv[++a]);
        else if (!strcmp(argv[a], "--out"))
            dir = argv[++a];
        else if (!strcmp(argv[a], "--flip-twiddle"))
            flip = atoi(argv[++a]);
        else if (!strcmp(argv[a], "--revision"))
            revision = argv[++a];
        else
            usage();
    }

    if (revision)
        return revision_check(revision);

    if (self) {
        if (flip > 255)
            usage();
        return self_check(flip);
    }

    if (!name || !dir || (states != 2 && states != 4 && states != 8))
        usage();
    c = find_case(name);
    if (c < 0)
        usage();

    generate_case(&cases[c], states, dir, dumps, &cr);
    {
        const case_def *cd = &cases[c];
        const scenario *last = cd->commit_block >= 0 ? &cd->cfg1 : &cd->cfg0;
        int step0 = trellis_step(&cd->cfg0);
        int step1 = trellis_step(last);

        printf("%-9s STATES=%d  emitted %d, bad %d, decided %d, framing events %ld, "
               "symbol errors %ld (SER %.2e), trellis grid %d/%d, saturations "
               "fft %ld prefilter %ld ifft %ld trellis sample %ld\n",
               cd->name, states, cr.emitted, cr.bad, cr.decided, cr.framing_events,
               cr.errors, cr.decisions ? (double)cr.errors / cr.decisions : 0.0,
               step0, step1, cr.sat.fft, cr.sat.prefilter, cr.sat.ifft,
               cr.sat.trellis_sample);
    }
    return 0;
}
