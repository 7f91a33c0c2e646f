// ============================================================================
// scan_faults_core.cpp
// Parallel-pattern stuck-at fault simulation core of scripts/scan_faults.py
// ============================================================================
// Three-valued logic on two rails, 64 patterns a word: a bit set in ONE
// means 1, in ZERO means 0, in neither X. Each fault is propagated through
// its fan-out cone only and dropped once detected.
//
// Input (whitespace-separated integers after a keyword per section):
//   nets N
//   celltypes T   then per type: nin nout, per output: len op...
//                 (op 0 const0, 1 const1, 2 not, 3 and, 4 or, 5 xor, 8+k input k)
//   gates G       then per gate (topological order): type nin in... nout out...
//   flops F       then per flop: type nin in... nout (net inv)... clknode scan
//   icgs I        then per gate: ena se outnode
//   nodes K       then per clock node (parents first): parent kind icg domain
//   pis P         then per input: net capture shift (0, 1, 2 random, 3 X)
//   pos O         then per output: net observed_in_capture observed_in_shift
//   xsrc X        then X nets
//   faults NF     then per fault: kind a b value
//   chains C      then per chain: len flop...
//   run shift_blocks capture_blocks seed threads domain_mode weighted
// weighted 1: capture blocks take turns between uniform random values and
// values weighted 31:1 towards 0 or 1 (flop states and inputs apart), which
// sets wide comparators and decoders that uniform patterns almost never do.
// Fault kinds: 0 net stuck (a net), 1 gate input (a gate, b pin), 2 flop
// input (a flop, b pin), 3 clock gate input (a gate, b 0 ENA or 1 SE),
// 4 clock node dead (a node), 5 flop clock pin (a flop).
//
// Output: results, one line per fault:
//   index detected_block frame possibly activated known reached_x
// then "tied net value" lines, "chain c ..." lines, "blocks ..." line.

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <string>
#include <thread>
#include <vector>

using namespace std;
typedef uint64_t u64;

static const u64 ALL = ~0ULL;
static const int VECTORS = -1;  // block number of the cross-check vectors
// SCAN_FAULTS_TRACE=fault_index prints that fault's propagation for one
// activated pattern of each block (debugging aid).
static int trace_fault = -1;
static int trace_bit = 0;

static void fail(const string &message) {
  fprintf(stderr, "scan_faults_core: %s\n", message.c_str());
  exit(2);
}

// ----------------------------------------------------------------------------
// Model
// ----------------------------------------------------------------------------
struct CellType {
  int nin = 0, nout = 0;
  vector<vector<int>> code;
};

struct Model {
  int nnets = 0;
  vector<CellType> types;
  vector<int> g_type, g_in_off, g_in, g_out_off, g_out, g_level;
  vector<int> f_type, f_in_off, f_in, f_out_off, f_out, f_outinv, f_clk, f_scan;
  vector<int> i_ena, i_se, i_node;
  vector<int> k_parent, k_kind, k_icg, k_domain;
  vector<int> p_net, p_cap, p_shf;
  vector<int> o_net, o_cap, o_shf;
  vector<int> xsrc;
  vector<int> fk, fa, fb, fv;
  vector<vector<int>> chains;
  int shift_blocks = 0, capture_blocks = 0, threads = 1, domain_mode = 0, weighted = 0;
  u64 seed = 1;
  int ndomains = 1;
  // Cross-check vectors: per pattern, each input's and each flop's value
  // (0, 1, 2 for X); they replace the random values of block VECTORS.
  int nvec = 0;
  vector<vector<int>> vec_pi, vec_state;
  // Derived
  vector<int> r_off, r_kind, r_idx, r_pin;   // readers of each net
  vector<int> fp_off, fp_icg;                 // gates on each flop's clock path
  vector<int> is_off, is_flop;                // flops under each clock gate
  vector<int> ks_off, ks_flop;                // flops under each clock node
  vector<int> flop_domain;
  int maxlevel = 0;
};

enum { R_GATE = 0, R_FLOP = 1, R_ICG = 2, R_PO = 3 };

static vector<long long> read_all(const char *path) {
  ifstream in(path);
  if (!in) fail(string("cannot open ") + path);
  vector<long long> words;
  string word;
  words.reserve(1 << 20);
  while (in >> word) {
    if (isalpha((unsigned char)word[0])) {
      words.push_back(-999999999);  // section keyword marker
      continue;
    }
    words.push_back(atoll(word.c_str()));
  }
  return words;
}

struct Reader {
  vector<long long> w;
  size_t p = 0;
  long long next() {
    if (p >= w.size()) fail("model file ends early");
    long long v = w[p++];
    if (v == -999999999) fail("model file: keyword where a number was expected");
    return v;
  }
  void keyword() {
    if (p >= w.size() || w[p] != -999999999) fail("model file: section keyword expected");
    p++;
  }
};

static void load(Model &m, const char *path) {
  Reader r;
  r.w = read_all(path);
  r.keyword();
  m.nnets = (int)r.next();
  r.keyword();
  int nt = (int)r.next();
  m.types.resize(nt);
  for (auto &t : m.types) {
    t.nin = (int)r.next();
    t.nout = (int)r.next();
    t.code.resize(t.nout);
    for (auto &c : t.code) {
      int len = (int)r.next();
      c.resize(len);
      for (auto &op : c) op = (int)r.next();
    }
  }
  r.keyword();
  int ng = (int)r.next();
  m.g_in_off.push_back(0);
  m.g_out_off.push_back(0);
  for (int g = 0; g < ng; g++) {
    m.g_type.push_back((int)r.next());
    int nin = (int)r.next();
    for (int k = 0; k < nin; k++) m.g_in.push_back((int)r.next());
    m.g_in_off.push_back((int)m.g_in.size());
    int nout = (int)r.next();
    for (int k = 0; k < nout; k++) m.g_out.push_back((int)r.next());
    m.g_out_off.push_back((int)m.g_out.size());
  }
  r.keyword();
  int nf = (int)r.next();
  m.f_in_off.push_back(0);
  m.f_out_off.push_back(0);
  for (int f = 0; f < nf; f++) {
    m.f_type.push_back((int)r.next());
    int nin = (int)r.next();
    for (int k = 0; k < nin; k++) m.f_in.push_back((int)r.next());
    m.f_in_off.push_back((int)m.f_in.size());
    int nout = (int)r.next();
    for (int k = 0; k < nout; k++) {
      m.f_out.push_back((int)r.next());
      m.f_outinv.push_back((int)r.next());
    }
    m.f_out_off.push_back((int)m.f_out.size());
    m.f_clk.push_back((int)r.next());
    m.f_scan.push_back((int)r.next());
  }
  r.keyword();
  int ni = (int)r.next();
  for (int i = 0; i < ni; i++) {
    m.i_ena.push_back((int)r.next());
    m.i_se.push_back((int)r.next());
    m.i_node.push_back((int)r.next());
  }
  r.keyword();
  int nk = (int)r.next();
  for (int k = 0; k < nk; k++) {
    m.k_parent.push_back((int)r.next());
    m.k_kind.push_back((int)r.next());
    m.k_icg.push_back((int)r.next());
    m.k_domain.push_back((int)r.next());
  }
  r.keyword();
  int np = (int)r.next();
  for (int i = 0; i < np; i++) {
    m.p_net.push_back((int)r.next());
    m.p_cap.push_back((int)r.next());
    m.p_shf.push_back((int)r.next());
  }
  r.keyword();
  int no = (int)r.next();
  for (int i = 0; i < no; i++) {
    m.o_net.push_back((int)r.next());
    m.o_cap.push_back((int)r.next());
    m.o_shf.push_back((int)r.next());
  }
  r.keyword();
  int nx = (int)r.next();
  for (int i = 0; i < nx; i++) m.xsrc.push_back((int)r.next());
  r.keyword();
  int nfl = (int)r.next();
  for (int i = 0; i < nfl; i++) {
    m.fk.push_back((int)r.next());
    m.fa.push_back((int)r.next());
    m.fb.push_back((int)r.next());
    m.fv.push_back((int)r.next());
  }
  r.keyword();
  int nc = (int)r.next();
  m.chains.resize(nc);
  for (auto &c : m.chains) {
    int len = (int)r.next();
    c.resize(len);
    for (auto &f : c) f = (int)r.next();
  }
  r.keyword();
  m.shift_blocks = (int)r.next();
  m.capture_blocks = (int)r.next();
  m.seed = (u64)r.next();
  m.threads = (int)r.next();
  m.domain_mode = (int)r.next();
  m.weighted = (int)r.next();
  if (r.p < r.w.size()) {
    r.keyword();
    m.nvec = (int)r.next();
    if (m.nvec < 1 || m.nvec > 64) fail("vectors: 1 to 64 patterns");
    m.vec_pi.assign(m.nvec, vector<int>(np));
    m.vec_state.assign(m.nvec, vector<int>(nf));
    for (int v = 0; v < m.nvec; v++) {
      for (auto &x : m.vec_pi[v]) x = (int)r.next();
      for (auto &x : m.vec_state[v]) x = (int)r.next();
    }
  }
  if (r.p != r.w.size()) fail("model file has trailing data");
}

// ----------------------------------------------------------------------------
// Derived structures: readers, levels, clock paths
// ----------------------------------------------------------------------------
static void derive(Model &m) {
  int n = m.nnets;
  vector<int> count(n + 1, 0);
  auto add_count = [&](int net) {
    if (net < 0 || net >= n) fail("net index out of range");
    count[net]++;
  };
  int ng = (int)m.g_type.size(), nf = (int)m.f_type.size(), ni = (int)m.i_ena.size();
  for (int g = 0; g < ng; g++)
    for (int k = m.g_in_off[g]; k < m.g_in_off[g + 1]; k++) add_count(m.g_in[k]);
  for (int f = 0; f < nf; f++)
    for (int k = m.f_in_off[f]; k < m.f_in_off[f + 1]; k++) add_count(m.f_in[k]);
  for (int i = 0; i < ni; i++) {
    add_count(m.i_ena[i]);
    add_count(m.i_se[i]);
  }
  for (size_t o = 0; o < m.o_net.size(); o++) add_count(m.o_net[o]);
  m.r_off.assign(n + 1, 0);
  for (int i = 0; i < n; i++) m.r_off[i + 1] = m.r_off[i] + count[i];
  int total = m.r_off[n];
  m.r_kind.resize(total);
  m.r_idx.resize(total);
  m.r_pin.resize(total);
  vector<int> fill(m.r_off.begin(), m.r_off.end() - 1);
  auto add = [&](int net, int kind, int idx, int pin) {
    int at = fill[net]++;
    m.r_kind[at] = kind;
    m.r_idx[at] = idx;
    m.r_pin[at] = pin;
  };
  for (int g = 0; g < ng; g++)
    for (int k = m.g_in_off[g]; k < m.g_in_off[g + 1]; k++) add(m.g_in[k], R_GATE, g, k - m.g_in_off[g]);
  for (int f = 0; f < nf; f++)
    for (int k = m.f_in_off[f]; k < m.f_in_off[f + 1]; k++) add(m.f_in[k], R_FLOP, f, k - m.f_in_off[f]);
  for (int i = 0; i < ni; i++) {
    add(m.i_ena[i], R_ICG, i, 0);
    add(m.i_se[i], R_ICG, i, 1);
  }
  for (size_t o = 0; o < m.o_net.size(); o++) add(m.o_net[o], R_PO, (int)o, 0);

  // Levels: the gates come in topological order.
  vector<int> net_level(n, 0), driven(n, 0);
  m.g_level.assign(ng, 0);
  for (int g = 0; g < ng; g++) {
    int lev = 0;
    for (int k = m.g_in_off[g]; k < m.g_in_off[g + 1]; k++) {
      int net = m.g_in[k];
      if (driven[net] == 1 && net_level[net] > lev) lev = net_level[net];
      if (driven[net] == 2) fail("gates are not in topological order");
    }
    lev += 1;
    m.g_level[g] = lev;
    m.maxlevel = max(m.maxlevel, lev);
    for (int k = m.g_out_off[g]; k < m.g_out_off[g + 1]; k++) {
      int net = m.g_out[k];
      if (net < 0) continue;
      if (net >= n) fail("net index out of range");
      net_level[net] = lev;
      driven[net] = 1;
    }
  }
  // A net read before its driver in the order would break the sort.
  for (int g = 0; g < ng; g++)
    for (int k = m.g_in_off[g]; k < m.g_in_off[g + 1]; k++) {
      int net = m.g_in[k];
      if (driven[net] == 1 && net_level[net] >= m.g_level[g]) fail("gate order is not topological");
    }

  // Clock paths.
  int nk = (int)m.k_parent.size();
  for (int k = 0; k < nk; k++)
    if (m.k_parent[k] >= k) fail("clock nodes are not parents first");
  m.ndomains = 1;
  for (int k = 0; k < nk; k++) m.ndomains = max(m.ndomains, m.k_domain[k] + 1);
  m.fp_off.assign(nf + 1, 0);
  m.flop_domain.assign(nf, 0);
  vector<vector<int>> under_icg(ni), under_node(nk);
  for (int f = 0; f < nf; f++) {
    int k = m.f_clk[f];
    if (k < 0 || k >= nk) fail("flop without a clock node");
    m.flop_domain[f] = m.k_domain[k];
    vector<int> path;
    for (int at = k; at >= 0; at = m.k_parent[at]) {
      under_node[at].push_back(f);
      if (m.k_kind[at] == 2) {
        path.push_back(m.k_icg[at]);
        under_icg[m.k_icg[at]].push_back(f);
      }
    }
    for (int i : path) m.fp_icg.push_back(i);
    m.fp_off[f + 1] = (int)m.fp_icg.size();
  }
  m.is_off.assign(ni + 1, 0);
  for (int i = 0; i < ni; i++) {
    for (int f : under_icg[i]) m.is_flop.push_back(f);
    m.is_off[i + 1] = (int)m.is_flop.size();
  }
  m.ks_off.assign(nk + 1, 0);
  for (int k = 0; k < nk; k++) {
    for (int f : under_node[k]) m.ks_flop.push_back(f);
    m.ks_off[k + 1] = (int)m.ks_flop.size();
  }
}

// ----------------------------------------------------------------------------
// Evaluation
// ----------------------------------------------------------------------------
static inline void run_code(const vector<int> &code, const u64 *i1, const u64 *i0, u64 &r1, u64 &r0) {
  u64 s1[32], s0[32];
  int sp = 0;
  for (int op : code) {
    switch (op) {
      case 0: s1[sp] = 0; s0[sp] = ALL; sp++; break;
      case 1: s1[sp] = ALL; s0[sp] = 0; sp++; break;
      case 2: { u64 t = s1[sp - 1]; s1[sp - 1] = s0[sp - 1]; s0[sp - 1] = t; break; }
      case 3: sp--; s1[sp - 1] &= s1[sp]; s0[sp - 1] |= s0[sp]; break;
      case 4: sp--; s1[sp - 1] |= s1[sp]; s0[sp - 1] &= s0[sp]; break;
      case 5: {
        sp--;
        u64 a1 = s1[sp - 1], a0 = s0[sp - 1], b1 = s1[sp], b0 = s0[sp];
        s1[sp - 1] = (a1 & b0) | (a0 & b1);
        s0[sp - 1] = (a1 & b1) | (a0 & b0);
        break;
      }
      default: s1[sp] = i1[op - 8]; s0[sp] = i0[op - 8]; sp++; break;
    }
  }
  r1 = s1[0];
  r0 = s0[0];
}

static inline u64 splitmix(u64 &x) {
  u64 z = (x += 0x9E3779B97F4A7C15ULL);
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
  return z ^ (z >> 31);
}

// Values of the fault-free machine for one block of 64 patterns.
struct Good {
  vector<u64> v1, v0;          // nets
  vector<u64> s1, s0;          // loaded flop states
  vector<u64> n1, n0;          // next flop states
  vector<u64> q1, q0;          // clock gate latches (ENA | SE)
  vector<u64> k1, k0;          // clock node pulses
  vector<u64> root1, root0;    // per domain
  int frame = 1;               // 0 shift, 1 capture
};

static void simulate_good(const Model &m, Good &g, int block, int frame, bool all_x, int domain) {
  int n = m.nnets, nf = (int)m.f_type.size(), ni = (int)m.i_ena.size(), nk = (int)m.k_parent.size();
  g.frame = frame;
  g.v1.assign(n, 0);
  g.v0.assign(n, 0);
  g.s1.assign(nf, 0);
  g.s0.assign(nf, 0);
  g.n1.assign(nf, 0);
  g.n0.assign(nf, 0);
  g.q1.assign(ni, 0);
  g.q0.assign(ni, 0);
  g.k1.assign(nk, 0);
  g.k0.assign(nk, 0);
  u64 rng = m.seed * 0x100000001B3ULL + (u64)block * 0x9E3779B97F4A7C15ULL + 12345;
  // Weights: 0 uniform, 1 towards 0, 2 towards 1; flop states and inputs apart.
  int wf = 0, wp = 0;
  if (m.weighted && frame == 1) {
    int turn = (block - m.shift_blocks) % 5;
    static const int flop_w[5] = {0, 1, 2, 1, 2}, pi_w[5] = {0, 1, 2, 2, 1};
    wf = flop_w[turn];
    wp = pi_w[turn];
  }
  auto draw = [&](int weight) {
    u64 r = splitmix(rng);
    if (weight == 0) return r;
    for (int k = 0; k < 4; k++) {
      u64 t = splitmix(rng);
      r = weight == 1 ? (r & t) : (r | t);
    }
    return r;
  };
  // Vector values: bit p of a word is pattern p; patterns past the last
  // repeat pattern 0.
  auto vec_word = [&](const vector<vector<int>> &table, int index, u64 &one, u64 &zero) {
    one = zero = 0;
    for (int b = 0; b < 64; b++) {
      int v = table[b < m.nvec ? b : 0][index];
      if (v == 1) one |= 1ULL << b;
      else if (v == 0) zero |= 1ULL << b;
    }
  };
  for (int f = 0; f < nf; f++) {
    u64 r = draw(wf);
    if (block == VECTORS) {
      if (m.f_scan[f]) vec_word(m.vec_state, f, g.s1[f], g.s0[f]);
    } else if (m.f_scan[f] && !all_x) {
      g.s1[f] = r;
      g.s0[f] = ~r;
    }
  }
  for (size_t i = 0; i < m.p_net.size(); i++) {
    int code = frame ? m.p_cap[i] : m.p_shf[i];
    u64 r = draw(wp);
    int net = m.p_net[i];
    if (code == 0) { g.v1[net] = 0; g.v0[net] = ALL; }
    else if (code == 1) { g.v1[net] = ALL; g.v0[net] = 0; }
    else if (code == 2 && block == VECTORS) vec_word(m.vec_pi, (int)i, g.v1[net], g.v0[net]);
    else if (code == 2 && !all_x) { g.v1[net] = r; g.v0[net] = ~r; }
    else { g.v1[net] = 0; g.v0[net] = 0; }
  }
  for (int x : m.xsrc) { g.v1[x] = 0; g.v0[x] = 0; }
  for (int f = 0; f < nf; f++)
    for (int k = m.f_out_off[f]; k < m.f_out_off[f + 1]; k++) {
      int net = m.f_out[k];
      if (net < 0) continue;
      if (m.f_outinv[k]) { g.v1[net] = g.s0[f]; g.v0[net] = g.s1[f]; }
      else { g.v1[net] = g.s1[f]; g.v0[net] = g.s0[f]; }
    }
  u64 i1[64], i0[64];
  int ng = (int)m.g_type.size();
  for (int gi = 0; gi < ng; gi++) {
    const CellType &t = m.types[m.g_type[gi]];
    int base = m.g_in_off[gi];
    for (int k = 0; k < t.nin; k++) {
      i1[k] = g.v1[m.g_in[base + k]];
      i0[k] = g.v0[m.g_in[base + k]];
    }
    for (int o = 0; o < t.nout; o++) {
      int net = m.g_out[m.g_out_off[gi] + o];
      if (net < 0) continue;
      run_code(t.code[o], i1, i0, g.v1[net], g.v0[net]);
    }
  }
  for (int i = 0; i < ni; i++) {
    g.q1[i] = g.v1[m.i_ena[i]] | g.v1[m.i_se[i]];
    g.q0[i] = g.v0[m.i_ena[i]] & g.v0[m.i_se[i]];
  }
  for (int k = 0; k < nk; k++) {
    if (m.k_parent[k] < 0) {
      bool pulse = frame == 0 || m.domain_mode == 0 || m.k_domain[k] == domain;
      g.k1[k] = pulse ? ALL : 0;
      g.k0[k] = pulse ? 0 : ALL;
    } else {
      g.k1[k] = g.k1[m.k_parent[k]];
      g.k0[k] = g.k0[m.k_parent[k]];
      if (m.k_kind[k] == 2) {
        int i = m.k_icg[k];
        g.k1[k] &= g.q1[i];
        g.k0[k] |= g.q0[i];
      }
    }
  }
  for (int f = 0; f < nf; f++) {
    const CellType &t = m.types[m.f_type[f]];
    int base = m.f_in_off[f];
    for (int k = 0; k < t.nin; k++) {
      i1[k] = g.v1[m.f_in[base + k]];
      i0[k] = g.v0[m.f_in[base + k]];
    }
    u64 d1, d0;
    run_code(t.code[0], i1, i0, d1, d0);
    u64 p1 = g.k1[m.f_clk[f]], p0 = g.k0[m.f_clk[f]];
    u64 px = ~(p1 | p0);
    g.n1[f] = (p1 & d1) | (p0 & g.s1[f]) | (px & d1 & g.s1[f]);
    g.n0[f] = (p1 & d0) | (p0 & g.s0[f]) | (px & d0 & g.s0[f]);
  }
}

// ----------------------------------------------------------------------------
// Fault propagation
// ----------------------------------------------------------------------------
struct Work {
  vector<u64> f1, f0;
  vector<uint32_t> nst, gst, fst, fst2, ist, ost;
  vector<u64> iq1, iq0;
  vector<vector<int>> buckets;
  vector<int> tflops, ticgs, tpos, eval_flops;
  uint32_t epoch = 0;
  void init(const Model &m) {
    int n = m.nnets;
    f1.assign(n, 0);
    f0.assign(n, 0);
    nst.assign(n, 0);
    gst.assign(m.g_type.size(), 0);
    fst.assign(m.f_type.size(), 0);
    fst2.assign(m.f_type.size(), 0);
    ist.assign(m.i_ena.size(), 0);
    ost.assign(m.o_net.size(), 0);
    iq1.assign(m.i_ena.size(), 0);
    iq0.assign(m.i_ena.size(), 0);
    buckets.assign(m.maxlevel + 2, {});
  }
};

struct Outcome {
  u64 det = 0, pd = 0, act = 0, known = 0, xobs = 0;
};

static int site_net(const Model &m, int fi) {
  switch (m.fk[fi]) {
    case 0: return m.fa[fi];
    case 1: return m.g_in[m.g_in_off[m.fa[fi]] + m.fb[fi]];
    case 2: return m.f_in[m.f_in_off[m.fa[fi]] + m.fb[fi]];
    case 3: return m.fb[fi] == 0 ? m.i_ena[m.fa[fi]] : m.i_se[m.fa[fi]];
    default: return -1;
  }
}

static Outcome simulate_fault(const Model &m, const Good &g, Work &w, int fi) {
  Outcome out;
  int kind = m.fk[fi], a = m.fa[fi], b = m.fb[fi], v = m.fv[fi];
  u64 c1 = v ? ALL : 0, c0 = v ? 0 : ALL;
  int site = site_net(m, fi);
  if (site >= 0) {
    out.known = g.v1[site] | g.v0[site];
    out.act = v ? g.v0[site] : g.v1[site];
    if (!out.act) return out;
    if (trace_fault == fi) trace_bit = __builtin_ctzll(out.act);
  }
  w.epoch++;
  if (w.epoch == 0) {  // wrapped: clear the stamps
    fill(w.nst.begin(), w.nst.end(), 0);
    fill(w.gst.begin(), w.gst.end(), 0);
    fill(w.fst.begin(), w.fst.end(), 0);
    fill(w.fst2.begin(), w.fst2.end(), 0);
    fill(w.ist.begin(), w.ist.end(), 0);
    fill(w.ost.begin(), w.ost.end(), 0);
    w.epoch = 1;
  }
  uint32_t ep = w.epoch;
  w.tflops.clear();
  w.ticgs.clear();
  w.tpos.clear();
  int minlev = m.maxlevel + 1, maxlev = 0;

  auto schedule = [&](int net) {
    for (int r = m.r_off[net]; r < m.r_off[net + 1]; r++) {
      int idx = m.r_idx[r];
      switch (m.r_kind[r]) {
        case R_GATE:
          if (w.gst[idx] != ep) {
            w.gst[idx] = ep;
            int lev = m.g_level[idx];
            w.buckets[lev].push_back(idx);
            minlev = min(minlev, lev);
            maxlev = max(maxlev, lev);
          }
          break;
        case R_FLOP:
          if (w.fst[idx] != ep) { w.fst[idx] = ep; w.tflops.push_back(idx); }
          break;
        case R_ICG:
          if (w.ist[idx] != ep) { w.ist[idx] = ep; w.ticgs.push_back(idx); }
          break;
        default:
          if (w.ost[idx] != ep) { w.ost[idx] = ep; w.tpos.push_back(idx); }
          break;
      }
    }
  };
  auto val1 = [&](int net) { return w.nst[net] == ep ? w.f1[net] : g.v1[net]; };
  auto val0 = [&](int net) { return w.nst[net] == ep ? w.f0[net] : g.v0[net]; };
  u64 i1[64], i0[64];
  // xblock: bits where a changed input met a gate whose fault-free output is X
  // and whose output did not change: the effect died in an X.
  u64 xblock = 0;
  auto eval_gate = [&](int gi, int forced_pin) {
    const CellType &t = m.types[m.g_type[gi]];
    int base = m.g_in_off[gi];
    u64 diff = 0;
    for (int k = 0; k < t.nin; k++) {
      int net = m.g_in[base + k];
      if (w.nst[net] == ep) {
        i1[k] = w.f1[net];
        i0[k] = w.f0[net];
        diff |= (i1[k] ^ g.v1[net]) | (i0[k] ^ g.v0[net]);
      } else {
        i1[k] = g.v1[net];
        i0[k] = g.v0[net];
      }
    }
    if (forced_pin >= 0) {
      int net = m.g_in[base + forced_pin];
      i1[forced_pin] = c1;
      i0[forced_pin] = c0;
      diff |= (c1 ^ g.v1[net]) | (c0 ^ g.v0[net]);
    }
    for (int o = 0; o < t.nout; o++) {
      int net = m.g_out[m.g_out_off[gi] + o];
      if (net < 0) continue;
      u64 r1, r0;
      run_code(t.code[o], i1, i0, r1, r0);
      if (trace_fault == fi) {
        // Report where the effect stops: inputs differ, output does not.
        u64 dead = diff & ~((r1 ^ g.v1[net]) | (r0 ^ g.v0[net]));
        if (dead) {
          int b = __builtin_ctzll(dead);
          auto bit = [&](u64 a1, u64 a0) { return (a1 >> b & 1) ? '1' : (a0 >> b & 1) ? '0' : 'X'; };
          string ins;
          for (int k = 0; k < t.nin; k++) ins += bit(i1[k], i0[k]);
          fprintf(stderr, "trace stop gate %d (%d patterns) faulty inputs %s output %c\n", gi,
                  __builtin_popcountll(dead), ins.c_str(), bit(g.v1[net], g.v0[net]));
        }
      }
      u64 gx = ~(g.v1[net] | g.v0[net]);
      u64 changed = (r1 ^ g.v1[net]) | (r0 ^ g.v0[net]);
      xblock |= diff & gx & ~changed;
      if (changed) {
        w.f1[net] = r1;
        w.f0[net] = r0;
        w.nst[net] = ep;
        schedule(net);
      }
    }
  };

  int dead_node = -1, dead_flop = -1, forced_flop = -1, forced_icg = -1;
  switch (kind) {
    case 0:
      w.f1[a] = c1;
      w.f0[a] = c0;
      w.nst[a] = ep;
      schedule(a);
      break;
    case 1:
      w.gst[a] = ep;
      eval_gate(a, b);
      break;
    case 2:
      forced_flop = a;
      w.fst[a] = ep;
      w.tflops.push_back(a);
      break;
    case 3:
      forced_icg = a;
      w.ist[a] = ep;
      w.ticgs.push_back(a);
      break;
    case 4:
      dead_node = a;
      break;
    case 5:
      dead_flop = a;
      break;
  }
  for (int lev = minlev; lev <= maxlev; lev++) {
    auto &bucket = w.buckets[lev];
    for (size_t j = 0; j < bucket.size(); j++) eval_gate(bucket[j], -1);
    bucket.clear();
  }
  // Clock gates whose latch value changes.
  vector<int> &ev = w.eval_flops;
  ev.clear();
  for (int f : w.tflops) { w.fst2[f] = ep; ev.push_back(f); }
  for (int i : w.ticgs) {
    u64 e1 = val1(m.i_ena[i]), e0 = val0(m.i_ena[i]);
    u64 s1 = val1(m.i_se[i]), s0 = val0(m.i_se[i]);
    if (i == forced_icg) {
      if (b == 0) { e1 = c1; e0 = c0; } else { s1 = c1; s0 = c0; }
    }
    u64 q1 = e1 | s1, q0 = e0 & s0;
    w.iq1[i] = q1;
    w.iq0[i] = q0;
    if (q1 != g.q1[i] || q0 != g.q0[i]) {
      for (int j = m.is_off[i]; j < m.is_off[i + 1]; j++) {
        int f = m.is_flop[j];
        if (w.fst2[f] != ep) { w.fst2[f] = ep; ev.push_back(f); }
      }
    } else {
      w.ist[i] = 0;  // unchanged: use the good latch value
    }
  }
  if (dead_node >= 0)
    for (int j = m.ks_off[dead_node]; j < m.ks_off[dead_node + 1]; j++) {
      int f = m.ks_flop[j];
      if (w.fst2[f] != ep) { w.fst2[f] = ep; ev.push_back(f); }
    }
  if (dead_flop >= 0 && w.fst2[dead_flop] != ep) { w.fst2[dead_flop] = ep; ev.push_back(dead_flop); }

  u64 det = 0, pd = 0, xobs = 0;
  for (int f : ev) {
    if (!m.f_scan[f]) continue;
    u64 p1, p0;
    bool dead = (f == dead_flop);
    if (dead_node >= 0 && !dead) {
      for (int at = m.f_clk[f]; at >= 0; at = m.k_parent[at])
        if (at == dead_node) { dead = true; break; }
    }
    if (dead) { p1 = 0; p0 = ALL; }
    else {
      p1 = g.k1[m.f_clk[f]];
      p0 = g.k0[m.f_clk[f]];
      bool any = false;
      for (int j = m.fp_off[f]; j < m.fp_off[f + 1]; j++) if (w.ist[m.fp_icg[j]] == ep) any = true;
      if (any) {
        // Recompute along the path with the faulty latch values.
        int at = m.f_clk[f];
        vector<int> chain;
        for (; at >= 0; at = m.k_parent[at]) chain.push_back(at);
        p1 = ALL; p0 = 0;
        for (int j = (int)chain.size() - 1; j >= 0; j--) {
          int k = chain[j];
          if (m.k_parent[k] < 0) { p1 = g.k1[k]; p0 = g.k0[k]; continue; }
          if (m.k_kind[k] == 2) {
            int i = m.k_icg[k];
            u64 q1 = w.ist[i] == ep ? w.iq1[i] : g.q1[i];
            u64 q0 = w.ist[i] == ep ? w.iq0[i] : g.q0[i];
            p1 &= q1;
            p0 |= q0;
          }
        }
      }
    }
    const CellType &t = m.types[m.f_type[f]];
    int base = m.f_in_off[f];
    for (int k = 0; k < t.nin; k++) {
      int net = m.f_in[base + k];
      i1[k] = val1(net);
      i0[k] = val0(net);
    }
    if (f == forced_flop) { i1[b] = c1; i0[b] = c0; }
    u64 d1, d0;
    run_code(t.code[0], i1, i0, d1, d0);
    u64 px = ~(p1 | p0);
    u64 n1 = (p1 & d1) | (p0 & g.s1[f]) | (px & d1 & g.s1[f]);
    u64 n0 = (p1 & d0) | (p0 & g.s0[f]) | (px & d0 & g.s0[f]);
    det |= (g.n1[f] & n0) | (g.n0[f] & n1);
    pd |= (g.n1[f] | g.n0[f]) & ~(n1 | n0);
    xobs |= ~(g.n1[f] | g.n0[f]) & (n1 | n0);
  }
  for (int o : w.tpos) {
    bool observed = g.frame ? m.o_cap[o] : m.o_shf[o];
    if (!observed) continue;
    int net = m.o_net[o];
    u64 n1 = val1(net), n0 = val0(net);
    det |= (g.v1[net] & n0) | (g.v0[net] & n1);
    pd |= (g.v1[net] | g.v0[net]) & ~(n1 | n0);
    xobs |= ~(g.v1[net] | g.v0[net]) & (n1 | n0);
  }
  if (site < 0) { out.act = ALL; out.known = ALL; }
  out.det = det;
  out.pd = pd & ~det;
  out.xobs = xobs | xblock;
  return out;
}

// ----------------------------------------------------------------------------
// Chain check on the good machine: in a shift frame each stage takes the
// previous stage's state, either polarity.
// ----------------------------------------------------------------------------
static string check_chains(const Model &m) {
  Good g;
  simulate_good(m, g, 0x7fffff, 0, false, 0);
  string text;
  for (size_t c = 0; c < m.chains.size(); c++) {
    const auto &ch = m.chains[c];
    int broken = 0, first_broken = -1;
    for (size_t j = 1; j < ch.size(); j++) {
      int a = ch[j - 1], b = ch[j];
      bool same = g.n1[b] == g.s1[a] && g.n0[b] == g.s0[a];
      bool inv = g.n1[b] == g.s0[a] && g.n0[b] == g.s1[a];
      if (!same && !inv) {
        broken++;
        if (first_broken < 0) first_broken = (int)j;
      }
    }
    // Which random input feeds the first stage, which output shows the last.
    int source = -1, sink = -1;
    if (!ch.empty()) {
      int first = ch.front(), last = ch.back();
      for (size_t i = 0; i < m.p_net.size(); i++) {
        int net = m.p_net[i];
        if ((g.n1[first] == g.v1[net] && g.n0[first] == g.v0[net] && g.v1[net] != 0 && g.v1[net] != ALL) ||
            (g.n1[first] == g.v0[net] && g.n0[first] == g.v1[net] && g.v0[net] != 0 && g.v0[net] != ALL)) {
          source = (int)i;
          break;
        }
      }
      for (size_t o = 0; o < m.o_net.size(); o++) {
        int net = m.o_net[o];
        if ((g.v1[net] == g.s1[last] && g.v0[net] == g.s0[last]) ||
            (g.v1[net] == g.s0[last] && g.v0[net] == g.s1[last])) {
          sink = (int)o;
          break;
        }
      }
    }
    text += "chain " + to_string(c) + " " + to_string(ch.size()) + " " + to_string(broken) + " " +
            to_string(first_broken) + " " + to_string(source) + " " + to_string(sink) + "\n";
  }
  return text;
}

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------
int main(int argc, char **argv) {
  if (argc != 3) fail("usage: scan_faults_core MODEL RESULTS");
  auto start = chrono::steady_clock::now();
  if (getenv("SCAN_FAULTS_TRACE")) trace_fault = atoi(getenv("SCAN_FAULTS_TRACE"));
  Model m;
  load(m, argv[1]);
  derive(m);
  int nfaults = (int)m.fk.size();
  int nblocks = m.shift_blocks + m.capture_blocks;
  fprintf(stderr, "core: %d nets, %zu gates, %zu flops, %zu clock gates, %d faults, %d levels, %d blocks\n",
          m.nnets, m.g_type.size(), m.f_type.size(), m.i_ena.size(), nfaults, m.maxlevel, nblocks);

  // Tied nets: constant under both modes with every free input and state X.
  vector<int> tied(m.nnets, -1);
  {
    Good gs, gc;
    simulate_good(m, gs, 0, 0, true, 0);
    simulate_good(m, gc, 0, 1, true, 0);
    for (int net = 0; net < m.nnets; net++) {
      if (gs.v1[net] == ALL && gc.v1[net] == ALL) tied[net] = 1;
      else if (gs.v0[net] == ALL && gc.v0[net] == ALL) tied[net] = 0;
    }
  }
  string chain_text = check_chains(m);

  vector<int> det_block(nfaults, -1);
  vector<char> pd(nfaults, 0), act(nfaults, 0), known(nfaults, 0), xobs(nfaults, 0);
  vector<long long> block_ms(nblocks, 0);
  int threads = max(1, m.threads);
  vector<thread> pool;
  for (int t = 0; t < threads; t++) {
    pool.emplace_back([&, t]() {
      Work w;
      w.init(m);
      Good g;
      vector<int> mine;
      for (int fi = t; fi < nfaults; fi += threads) mine.push_back(fi);
      for (int blk = 0; blk < nblocks && !mine.empty(); blk++) {
        auto t0 = chrono::steady_clock::now();
        int frame = blk < m.shift_blocks ? 0 : 1;
        int domain = (blk - m.shift_blocks) % m.ndomains;
        if (domain < 0) domain = 0;
        simulate_good(m, g, blk, frame, false, domain);
        size_t keep = 0;
        for (size_t j = 0; j < mine.size(); j++) {
          int fi = mine[j];
          Outcome o = simulate_fault(m, g, w, fi);
          if (o.act) act[fi] = 1;
          if (o.known) known[fi] = 1;
          if (o.pd) pd[fi] = 1;
          if (o.xobs) xobs[fi] = 1;
          if (o.det) det_block[fi] = blk;
          else mine[keep++] = fi;
        }
        mine.resize(keep);
        if (t == 0)
          block_ms[blk] = chrono::duration_cast<chrono::milliseconds>(chrono::steady_clock::now() - t0).count();
      }
    });
  }
  for (auto &th : pool) th.join();

  // Scan flops whose fault-free next state is X in a capture frame.
  int x_all = 0, x_some = 0;
  if (m.capture_blocks > 0) {
    Good g;
    simulate_good(m, g, m.shift_blocks, 1, false, 0);
    for (size_t f = 0; f < m.f_type.size(); f++) {
      if (!m.f_scan[f]) continue;
      u64 known_bits = g.n1[f] | g.n0[f];
      if (known_bits == 0) x_all++;
      else if (known_bits != ALL) x_some++;
    }
  }

  FILE *out = fopen(argv[2], "w");
  if (!out) fail(string("cannot write ") + argv[2]);
  for (int fi = 0; fi < nfaults; fi++) {
    int blk = det_block[fi];
    int frame = blk < 0 ? -1 : (blk < m.shift_blocks ? 0 : 1);
    fprintf(out, "fault %d %d %d %d %d %d %d\n", fi, blk, frame, (int)pd[fi], (int)act[fi], (int)known[fi],
            (int)xobs[fi]);
  }
  for (int net = 0; net < m.nnets; net++)
    if (tied[net] >= 0) fprintf(out, "tied %d %d\n", net, tied[net]);
  fputs(chain_text.c_str(), out);
  fprintf(out, "xflops %d %d\n", x_all, x_some);
  if (m.nvec > 0) {
    // Cross-check: fault-free next states and outputs, and each fault's
    // detecting patterns, for the given vectors.
    Good g;
    simulate_good(m, g, VECTORS, 1, false, 0);
    auto text = [&](u64 one, u64 zero) {
      string t;
      for (int b = 0; b < m.nvec; b++) t += (one >> b & 1) ? '1' : (zero >> b & 1) ? '0' : 'x';
      return t;
    };
    for (size_t f = 0; f < m.f_type.size(); f++)
      fprintf(out, "vnext %zu %s\n", f, text(g.n1[f], g.n0[f]).c_str());
    for (size_t o = 0; o < m.o_net.size(); o++)
      fprintf(out, "vout %zu %s\n", o, text(g.v1[m.o_net[o]], g.v0[m.o_net[o]]).c_str());
    Work w;
    w.init(m);
    u64 mask = m.nvec == 64 ? ALL : ((1ULL << m.nvec) - 1);
    for (int fi = 0; fi < nfaults; fi++) {
      Outcome o = simulate_fault(m, g, w, fi);
      fprintf(out, "vfault %d %llu\n", fi, (unsigned long long)(o.det & mask));
    }
  }
  double seconds = chrono::duration<double>(chrono::steady_clock::now() - start).count();
  fprintf(out, "seconds %.2f\n", seconds);
  fprintf(out, "end\n");
  fclose(out);
  return 0;
}
