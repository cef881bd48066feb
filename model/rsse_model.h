/* ============================================================================
 * rsse_model.h  Bit-exact reference model of the data path
 * ============================================================================ */

#ifndef RSSE_MODEL_H
#define RSSE_MODEL_H

#include <stdint.h>

/* ----------------------------------------------------------------------------
 * Sizes
 * ------------------------------------------------------------------------- */

#define RSSE_N          512
#define RSSE_STAGES     9
#define RSSE_UW_LEN     32
#define RSSE_DATA_LEN   480
#define RSSE_CHUNK      32
#define RSSE_MAX_STATES 8

/* ----------------------------------------------------------------------------
 * Register values
 * ------------------------------------------------------------------------- */

#define RSSE_ID            0x52535345u
#define RSSE_REVISION      0x00001400u

/* ----------------------------------------------------------------------------
 * Types
 * ------------------------------------------------------------------------- */

typedef struct {
    int32_t i;
    int32_t q;
} rsse_cplx;

/* Saturation events, counted per unit when a pointer is given */
typedef struct {
    long fft;
    long prefilter;
    long ifft;
    long trellis_sample;
} rsse_sat_count;

/* Per-block configuration record, as taken at the prefilter */
typedef struct {
    int      h_i[3];
    int      h_q[3];
    int      qam;
    int      grid;
    uint16_t uw[RSSE_UW_LEN];
} rsse_record;

/* Active or shadow configuration */
typedef struct {
    rsse_record rec;
    int         gain;
    rsse_cplx   coef[RSSE_N];
} rsse_config;

/* Survivor history and path metrics of one block in the trellis */
typedef struct {
    int      states;
    uint16_t pm[RSSE_MAX_STATES];
    uint16_t hist[RSSE_MAX_STATES][3];
} rsse_trellis;

/* Ingress framing state */
typedef struct {
    int       state;
    int       count;
    int       bad;
    long      framing_events;
    rsse_cplx block[RSSE_N];
} rsse_ingress;

/* ----------------------------------------------------------------------------
 * Helpers
 * ------------------------------------------------------------------------- */

int64_t rsse_asr(int64_t x, int n);
int32_t rsse_sat(int64_t x, int bits, long *count);
int     rsse_bitrev9(int n);

/* The table is built on first use. Tests may overwrite an entry afterwards. */
extern int32_t rsse_tc[256];
extern int32_t rsse_ts[256];

/* Zero turns off the prefilter's bias tables, for the check's own test */
extern int rsse_bias_tables;

void rsse_twiddle_init(void);

/* ----------------------------------------------------------------------------
 * Ingress (specification 4.1)
 * ------------------------------------------------------------------------- */

void rsse_ingress_reset(rsse_ingress *ing);
/* Returns 1 when the sample completes a block, which is then in ing->block
 * and ing->bad. */
int  rsse_ingress_push(rsse_ingress *ing, int first, int smp_i, int smp_q);

/* ----------------------------------------------------------------------------
 * Transforms and prefilter (specification 3.1 to 3.5)
 * ------------------------------------------------------------------------- */

/* 12-bit samples to 16-bit transform words */
void rsse_input_align(const rsse_cplx smp[RSSE_N], rsse_cplx x16[RSSE_N]);

/* Natural order in, bit-reversed (stream) order out */
void rsse_fft(const rsse_cplx in[RSSE_N], rsse_cplx out[RSSE_N],
              rsse_sat_count *sat);

/* Stream order in and out. coef[] is indexed by bin. */
void rsse_prefilter(const rsse_cplx in[RSSE_N], const rsse_cplx coef[RSSE_N],
                    int gain, rsse_cplx out[RSSE_N], rsse_sat_count *sat);

/* Stream order in, natural order out */
void rsse_ifft(const rsse_cplx in[RSSE_N], rsse_cplx out[RSSE_N],
               rsse_sat_count *sat);

/* Coefficient word a: bin a in bits 23:0, bin a+256 in bits 47:24 */
uint64_t rsse_coef_word(const rsse_cplx coef[RSSE_N], int a);
void     rsse_coef_unpack(uint64_t word, int a, rsse_cplx coef[RSSE_N]);

/* ----------------------------------------------------------------------------
 * Trellis (specification 3.6 to 3.10)
 * ------------------------------------------------------------------------- */

int  rsse_trellis_sample(int32_t y16, int grid, long *sat);

int  rsse_levels(int qam);
int  rsse_subset(int symbol, int log_states);
int  rsse_subset_index(int symbol, int log_states);
int  rsse_point(int subset, int index, int log_states);
int  rsse_log_states(int states);

/* Cancelled sample z of section 3.8 for one history */
void rsse_cancel(int yt_i, int yt_q, const rsse_record *rec,
                 const uint16_t hist[3], int *z_i, int *z_q);

/* Nearest point idx[r] of each residue r of the index modulo 4, and its
 * squared error sq[r], in one dimension */
void rsse_slice(int z, int m, int idx[4], int sq[4]);

/* Branch metrics and decisions of every subset for one cancelled sample */
void rsse_branch_metrics(int z_i, int z_q, int qam, int log_states,
                         int bm[RSSE_MAX_STATES],
                         uint16_t decision[RSSE_MAX_STATES]);

void rsse_trellis_init(rsse_trellis *tr, int states, const rsse_record *rec);

/* One step k of a block. entries[x] = {p*, index} of state x. */
void rsse_trellis_step(rsse_trellis *tr, const rsse_record *rec, int step,
                       int yt_i, int yt_q, uint16_t entries[RSSE_MAX_STATES]);

/* ----------------------------------------------------------------------------
 * Traceback and output (specification 3.11 and 3.12)
 * ------------------------------------------------------------------------- */

/* Decodes one chunk from entries[step][state], tracing from state start at
 * step from_step. */
void rsse_traceback_chunk(uint16_t entries[RSSE_N][RSSE_MAX_STATES],
                          int states, int chunk, int from_step, int start,
                          uint16_t decision[RSSE_N]);

/* All 16 chunks of a block in the order of section 3.11 */
void rsse_traceback(uint16_t entries[RSSE_N][RSSE_MAX_STATES],
                    int states, const rsse_record *rec,
                    uint16_t decision[RSSE_N]);

/* Saturated 12-bit cancelled output of every step */
void rsse_output(const rsse_cplx y16[RSSE_N], const uint16_t decision[RSSE_N],
                 const rsse_record *rec, rsse_cplx z12[RSSE_N]);

/* ----------------------------------------------------------------------------
 * Whole block
 * ------------------------------------------------------------------------- */

typedef struct {
    rsse_cplx fft_out[RSSE_N];
    rsse_cplx pre_out[RSSE_N];
    rsse_cplx ifft_out[RSSE_N];
    uint16_t  entries[RSSE_N][RSSE_MAX_STATES];
    uint16_t  decision[RSSE_N];
    rsse_cplx z12[RSSE_N];
} rsse_block_result;

/* Transforms and prefilter of one ingress block */
void rsse_filter_block(const rsse_cplx smp[RSSE_N], const rsse_config *cfg,
                       rsse_block_result *res, rsse_sat_count *sat);

/* Trellis, traceback and output of one filtered block */
void rsse_decide_block(const rsse_record *rec, int states,
                       rsse_block_result *res, rsse_sat_count *sat);

/* ============================================================================
 * Host side: scenario, coefficients and random numbers
 * ========================================================================= */

#define RSSE_MAX_TAPS 32

typedef struct {
    double re;
    double im;
} rsse_double;

/* xorshift64* with Box-Muller, so cases are reproducible on every host */
typedef struct {
    uint64_t state;
    int      has_spare;
    double   spare;
} rsse_rng;

void     rsse_rng_seed(rsse_rng *rng, uint64_t seed);
uint64_t rsse_rng_next(rsse_rng *rng);
int      rsse_rng_below(rsse_rng *rng, int n);
double   rsse_rng_gauss(rsse_rng *rng);

/* Radix-2 transform in double, sign -1 forward, +1 inverse, no scaling */
void rsse_dft(rsse_double x[RSSE_N], int sign);

/* Channel frequency response at every bin */
void rsse_channel_response(const rsse_double *h, int taps, rsse_double out[RSSE_N]);

/* Channels of the test scenario, causal, pre-cursor first, unit energy */
#define RSSE_CHANNEL_TAPS 4
extern const rsse_double rsse_channel_a[RSSE_CHANNEL_TAPS];
extern const rsse_double rsse_channel_b[RSSE_CHANNEL_TAPS];
extern const rsse_double rsse_channel_unit[RSSE_CHANNEL_TAPS];
extern const rsse_double rsse_channel_exact[RSSE_CHANNEL_TAPS];

/* Minimum-phase equivalent of the channel, leading tap one, first 4 taps */
void rsse_minimum_phase(const rsse_double *h, int taps, rsse_double target[4]);

/* Post-cursors quantized to signed 10-bit taps with 9 fraction bits */
void rsse_quantize_taps(const rsse_double target[4], rsse_record *rec);

/* C[k] = scale * Hmin[k] / Hch[k], Hmin from the quantized taps, to signed
 * 12-bit with 10 fraction bits. Returns the number of saturated parts. */
int  rsse_coefficients(const rsse_double *h, int taps, const rsse_record *rec,
                       double scale, rsse_cplx coef[RSSE_N]);

#endif
